--- a/rtl/eq_lock.sv
+++ b/rtl/eq_lock.sv
@@ -1,7 +1,7 @@
 // Keeps each band's MSE and lock state from the live window sums on the
-// westbound bus. A band locks below LOCK_THRESH and unlocks above
-// UNLOCK_THRESH, and we send decision-directed on or off whenever the lock
-// state differs from what the band was last told.
+// westbound bus. A band locks below LOCK_THRESH and unlocks on the second
+// live window in a row above UNLOCK_THRESH, and we send decision-directed on
+// or off whenever the lock state differs from what the band was last told.
 module eq_lock
   import eq_pkg::*;
 (
@@ -44,6 +44,8 @@
   logic                 sum_above;
   logic [NUM_BANDS-1:0] sum_here;
   logic [NUM_BANDS-1:0] lock_now;
+  logic [NUM_BANDS-1:0] window_over;
+  logic [NUM_BANDS-1:0] over;
   logic [NUM_BANDS-1:0] unlock_now;
   logic [NUM_BANDS-1:0] loss_now;
   logic [NUM_BANDS-1:0] mse_write;
@@ -78,7 +80,8 @@
       sum_here[b] = sum_valid && sum_band == 3'(b);
       mse_write[b] = sum_here[b] && sum_live;
       lock_now[b] = mse_write[b] && !acquiring[b] && !locked[b] && sum_below;
-      unlock_now[b] = mse_write[b] && !acquiring[b] && locked[b] && sum_above;
+      window_over[b] = mse_write[b] && !acquiring[b] && locked[b] && sum_above;
+      unlock_now[b] = window_over[b] && over[b];
       loss_now[b] = sum_here[b] && sum_loss && !acquiring[b];
     end
   end
@@ -93,6 +96,15 @@
     end
   end
 
+  // last live window over the threshold while locked
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      over <= '0;
+    end else begin
+      over <= (over & ~mse_write) | (window_over & mse_write);
+    end
+  end
+
   // decision-directed commands, lowest band first
   assign change = locked ^ dd;
 
