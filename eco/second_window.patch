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
 
--- a/designs/tabla_eq.json
+++ b/designs/tabla_eq.json
@@ -94,8 +94,8 @@
       "+test=noinput",
       "+test=bist",
       "+test=bist +sram_fault=3.0,5.1",
-      "+test=quadrant,windows",
-      "+test=lockreplay,pullin"
+      "+test=quadrant,windows,t3rise",
+      "+test=lockreplay,pullin,t3step"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/pull_in.py
+++ b/model/pull_in.py
@@ -4,8 +4,9 @@
 Each case acquires on random symbols at three quarters of the nominal levels
 with uniform noise of -2 to 2 on each rail, as the bench's pullin run sends
 them, from the default sets scaled to match, resumes in blind mode and follows
-the top's lock rule on windows of 1,024 symbols. The source then turns by
-each step in turn, out and back, and finally runs at a carrier offset of
+the top's lock rule on windows of 1,024 symbols, under which a locked band
+unlocks on the second window in a row above the unlock threshold. The source
+then turns by each step in turn, out and back, and finally runs at a carrier offset of
 +0.001 turn per symbol, none, and -0.001 turn per symbol. A change passes when the band is locked with its last window below the lock
 threshold 4,096 symbols after it, and then stays locked with at most one
 wrong decision in 1,000 over the next 2,048 symbols.
@@ -46,6 +47,7 @@
         self.levels = np.array(QAM16_LEVELS if qam16 else QAM64_LEVELS)
         self.phase = 0.0
         self.turns_per_symbol = 0.0
+        self.noise = NOISE
         self.centre_late = (num_taps // 2) % 2 == 0
         self.sent = []
 
@@ -54,7 +56,7 @@
         self.sent.append((int(self.levels[index[0]]), int(self.levels[index[1]])))
         value = GAIN * complex(self.levels[index[0]], self.levels[index[1]]) * np.exp(2j * np.pi * self.phase)
         self.phase += self.turns_per_symbol
-        noise = self.rng.integers(-NOISE, NOISE + 1, 2)
+        noise = self.rng.integers(-self.noise, self.noise + 1, 2)
         rail_i = int(np.clip(np.round(value.real) + noise[0], -128, 127))
         rail_q = int(np.clip(np.round(value.imag) + noise[1], -128, 127))
         if self.centre_late:
@@ -63,13 +65,22 @@
 
 
 class LockedBand:
-    """A band in the live stream under the top's lock rule."""
+    """A band in the live stream under the top's lock rule.
 
-    def __init__(self, constants, qam16, seed):
+    With second_window off the band unlocks on the first window above the
+    threshold, as before release 1.3.
+    """
+
+    def __init__(self, constants, qam16, seed, lock=LOCK, unlock=UNLOCK, second_window=True, noise=NOISE):
         self.band = Band(constants, qam16=qam16)
         self.source = Source(seed, qam16, self.band.num_taps)
+        self.source.noise = noise
         self.lag = (self.band.num_taps // 2) // 2
+        self.lock = lock
+        self.unlock = unlock
+        self.second_window = second_window
         self.locked = False
+        self.over = False
         self.window = 0
         self.count = 0
         self.last_sum = None
@@ -95,12 +106,17 @@
             if self.count % WINDOW == 0:
                 self.last_sum = self.window
                 self.window = 0
-                if not self.locked and self.last_sum < LOCK:
-                    self.locked = True
-                elif self.locked and self.last_sum > UNLOCK:
-                    self.locked = False
+                self.close_window()
                 self.switch_at = self.count + SWITCH_DELAY
 
+    def close_window(self):
+        above = self.locked and self.last_sum > self.unlock
+        if not self.locked and self.last_sum < self.lock:
+            self.locked = True
+        elif above and (self.over or not self.second_window):
+            self.locked = False
+        self.over = above
+
     def wrong_since(self, start, quadrant=None):
         quadrant = self.quadrant if quadrant is None else quadrant
         wrong = 0
@@ -140,8 +156,8 @@
     return rows
 
 
-def locked_unit(constants, qam16, seed, capture_degrees=0.0):
-    unit = LockedBand(constants, qam16, seed)
+def locked_unit(constants, qam16, seed, capture_degrees=0.0, **settings):
+    unit = LockedBand(constants, qam16, seed, **settings)
     unit.source.phase = capture_degrees / 360.0
     unit.acquire()
     for _ in range(FIRST_LOCK // WINDOW):
--- a/model/unlock_margin.py
+++ b/model/unlock_margin.py
@@ -0,0 +1,185 @@
+#!/usr/bin/env python3
+"""Unlock margin against phase steps of 10 to 12 degrees, and unlock and relock delays (review row T3).
+
+A locked 64-QAM band takes each step at every window offset, held in
+decision-directed mode, and we compare its window sums with those of the same
+symbols and noise without the step. A sustained rise of the noise then shows
+how long each lock rule takes to send decision-directed off and, after the
+rise, on again.
+"""
+
+import argparse
+import copy
+import multiprocessing
+import sys
+from pathlib import Path
+
+import numpy as np
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+from eq_model import read_constants  # noqa: E402
+from pull_in import NOISE, WINDOW, locked_unit  # noqa: E402
+
+STEPS = (10, 11, 12)
+NEVER = 1 << 40
+
+# threshold pairs (lock, unlock): the reset values, and the pullin and t3 bench runs
+THRESHOLDS = (("reset values", 0x2000, 0x4000), ("pullin and t3 runs", 0x4000, 0x8000))
+
+# uniform noise on each rail: the bench's impaired source, and one near the sustained run's 36 dB
+SOURCES = ((2, "about 32 dB"), (1, "about 36 dB"))
+
+# the bench's t3rise run
+RISE_NOISE = 8
+RISE_SYMBOLS = 4 * WINDOW
+
+# From a window's last symbol at the sample port to the command on the spine,
+# band 5 being the slowest: 20 cycles to the lock unit and 2 more to the
+# command, as the RTL simulation showed.
+LATENCY = 22
+
+# The lowest input rate that sends no loss message: 512 symbols, then 512 idle
+# cycles, in every 1,024 cycles.
+BURST = 512
+
+
+def run_to(unit, count):
+    """Runs the band to the given symbol count; (count, sum, locked) at each window close."""
+    closes = []
+    while unit.count < count:
+        unit.run(min(count - unit.count, WINDOW - unit.count % WINDOW))
+        if unit.count % WINDOW == 0:
+            closes.append((unit.count, unit.last_sum, unit.locked))
+    return closes
+
+
+def step_job(job):
+    """Sums of the step's window and the next, with and without the step, at every offset."""
+    constants, seed, noise, spacing = job
+    unit = locked_unit(constants, False, seed, noise=noise)
+    unit.unlock = NEVER
+    run_to(unit, unit.count + WINDOW)
+    start = unit.count
+    rows = []
+    for degrees in STEPS:
+        for sign in (1, -1):
+            for offset in range(0, WINDOW, spacing):
+                stepped = copy.deepcopy(unit)
+                plain = copy.deepcopy(unit)
+                run_to(stepped, start + offset)
+                stepped.source.phase += sign * degrees / 360.0
+                after = [entry[1] for entry in run_to(stepped, start + 2 * WINDOW)]
+                before = [entry[1] for entry in run_to(plain, start + 2 * WINDOW)]
+                rows.append((degrees, offset, after, before))
+    return rows
+
+
+def rise_job(job):
+    """Symbols from the rise to decision-directed off, and from its end to on, at one offset."""
+    constants, seed, offset, second_window = job
+    unit = locked_unit(constants, False, seed, second_window=second_window)
+    rise = unit.count + WINDOW + offset
+    run_to(unit, rise)
+    unit.source.noise = RISE_NOISE
+    closes = run_to(unit, rise + RISE_SYMBOLS)
+    unit.source.noise = NOISE
+    closes += run_to(unit, rise + RISE_SYMBOLS + 3 * WINDOW)
+    off = next((count for count, _, locked in closes if not locked), None)
+    on = next((count for count, _, locked in closes if locked and count > rise + RISE_SYMBOLS), None)
+    last = rise + RISE_SYMBOLS - 1
+    return offset, second_window, off - 1 - rise if off else None, on - 1 - last if on else None
+
+
+def cycles(symbols, full_rate):
+    """Worst cycles from one symbol's entry to the entry of the symbol that many later."""
+    if full_rate:
+        return symbols
+    return symbols + BURST * ((BURST - 1 + symbols) // BURST)
+
+
+def step_figures(constants, noise, snr, seeds, spacing, workers):
+    jobs = [(constants, 400 + seed, noise, spacing) for seed in range(seeds)]
+    with multiprocessing.Pool(workers) as pool:
+        rows = [row for part in pool.map(step_job, jobs) for row in part]
+    normal = [sum_ for _, _, _, before in rows for sum_ in before]
+    typical = int(np.mean(normal))
+    highest = max(normal)
+    print("Steps at noise -%d to %d (%s), %d seeds, both signs, offsets every %d symbols" % (noise, noise, snr, seeds, spacing))
+    print("  normal locked window sum: mean %d, highest %d" % (typical, highest))
+    print("  excess over the same window without the step, highest over seeds and signs:")
+    print("    offset" + "".join("  %2d deg: step window   next" % degrees for degrees in STEPS))
+    worst = {}
+    for offset in range(0, WINDOW, spacing):
+        line = "    %6d" % offset
+        for degrees in STEPS:
+            chosen = [(after[0] - before[0], after[1] - before[1]) for step, at, after, before in rows if step == degrees and at == offset]
+            first = max(excess[0] for excess in chosen)
+            second = max(excess[1] for excess in chosen)
+            line += "  %19d %6d" % (first, second)
+            both = max(min(excess) for excess in chosen)
+            total = max(sum(excess) for excess in chosen)
+            previous = worst.get(degrees, (0, 0, 0, 0))
+            worst[degrees] = (max(previous[0], first), max(previous[1], second), max(previous[2], both), max(previous[3], total))
+        print(line)
+    for degrees in STEPS:
+        first, second, both, total = worst[degrees]
+        print(
+            "  %d deg worst: step window %d, next window %d, both windows at least %d, the two together %d"
+            % (degrees, first, second, both, total)
+        )
+    largest = max(value[3] for value in worst.values())
+    for name, lock, unlock in THRESHOLDS:
+        margin = unlock - typical
+        first_over = sum(after[0] > unlock for _, _, after, _ in rows)
+        both_over = sum(after[0] > unlock and after[1] > unlock for _, _, after, _ in rows)
+        note = "" if highest < lock else ", and normal windows reach the lock threshold %d, so lock is not held" % lock
+        print(
+            "  %s (unlock %d): margin %d; worst excess of a step, both windows together, %.2f times the margin, %s twice it; "
+            "step window above in %d of %d cases (release 1.2 unlocks), both windows above in %d (release 1.3 unlocks)%s"
+            % (name, unlock, margin, largest / margin, "more than" if largest > 2 * margin else "within", first_over, len(rows), both_over, note)
+        )
+
+
+def rise_figures(constants, seeds, spacing, workers):
+    jobs = [(constants, 400 + seed, offset, second) for seed in range(seeds) for offset in range(0, WINDOW, spacing) for second in (False, True)]
+    with multiprocessing.Pool(workers) as pool:
+        results = pool.map(rise_job, jobs)
+    print(
+        "Sustained rise, noise -%d to %d for %d symbols, %d seeds, rise offsets every %d symbols, %d cycles from a window's last symbol to the command"
+        % (RISE_NOISE, RISE_NOISE, RISE_SYMBOLS, seeds, spacing, LATENCY)
+    )
+    for second, name, windows in ((False, "release 1.2", 2), (True, "release 1.3", 3)):
+        chosen = [result for result in results if result[1] == second]
+        if any(result[2] is None or result[3] is None for result in chosen):
+            print("  %s: a case did not unlock or did not relock" % name)
+            continue
+        off = max(chosen, key=lambda result: result[2])
+        on = max(chosen, key=lambda result: result[3])
+        for full_rate, rate in ((True, "full rate"), (False, "512 in 1,024 cycles")):
+            per_window = WINDOW if full_rate else 2 * WINDOW
+            print(
+                "  %s, %s: decision-directed off at worst %d cycles after the rise (offset %d; bound %d), on %d cycles after its end (offset %d; bound %d)"
+                % (
+                    name, rate,
+                    cycles(off[2], full_rate) + LATENCY, off[0], windows * per_window + LATENCY,
+                    cycles(on[3], full_rate) + LATENCY, on[0], 2 * per_window + LATENCY,
+                )
+            )
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--seeds", type=int, default=4)
+    parser.add_argument("--spacing", type=int, default=32, help="symbols between the window offsets tried")
+    parser.add_argument("--workers", type=int, default=8)
+    args = parser.parse_args()
+    constants = read_constants()
+    for noise, snr in SOURCES:
+        step_figures(constants, noise, snr, args.seeds, args.spacing, args.workers)
+    rise_figures(constants, max(1, args.seeds // 2), args.spacing, args.workers)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -22,8 +22,8 @@
   +test=noinput \
   +test=bist \
   +test=bist@+sram_fault=3.0,5.1 \
-  +test=quadrant,windows \
-  +test=lockreplay,pullin
+  +test=quadrant,windows,t3rise \
+  +test=lockreplay,pullin,t3step
 
 BENCH_BINARY := $(BENCH_DIR)/obj/Vtabla_eq_tb
 
--- a/tb/tabla_eq_tb.sv
+++ b/tb/tabla_eq_tb.sv
@@ -207,12 +207,13 @@
   longint timed_gap_to [NUM_BANDS];
 
   // Impaired clean symbols: scaled, turned by the source's phase in turns,
-  // with noise on each rail. The phase advances by the frequency after every
-  // symbol.
+  // with uniform noise of up to the band's amplitude on each rail. The phase
+  // advances by the frequency after every symbol.
   localparam real IMPAIRED_GAIN = 0.75;
   localparam int IMPAIRED_NOISE = 2;
   localparam real RADIANS_PER_TURN = 2.0 * 3.141592653589793;
   bit impaired [NUM_BANDS];
+  int impaired_noise [NUM_BANDS];
   real source_phase [NUM_BANDS];
   real source_frequency [NUM_BANDS];
   logic [31:0] noise_state [NUM_BANDS];
@@ -291,6 +292,250 @@
     end
   endtask
 
+  // Lock state at the register port. While watching, a process of its own
+  // reads each band's MSE register once in every live window, after the
+  // window's last symbol has entered, and LOCK_STATUS between those reads.
+  // A change of a decision-directed bit then lies between the request of the
+  // LOCK_STATUS read before it and the acknowledge of the read that saw it.
+  localparam int WATCH_WINDOWS = 256;
+  localparam int WATCH_EVENTS = 64;
+
+  // from a window's last symbol to its sum in the MSE register
+  localparam int WATCH_LATENCY = 64;
+
+  bit watching = 1'b0;
+  bit watch_acq = 1'b0;
+  logic [31:0] watch_unlock_thresh = UNLOCK_THRESH_RESET;
+  int core_resets = 0;
+
+  // live windows since go_live, each read once or missed
+  int watch_windows [NUM_BANDS];
+  int watch_epoch [NUM_BANDS];
+  longint watch_last_entry [NUM_BANDS][WATCH_WINDOWS];
+  logic [31:0] watch_sum [NUM_BANDS][WATCH_WINDOWS];
+  bit watch_read [NUM_BANDS][WATCH_WINDOWS];
+  bit watch_locked [NUM_BANDS][WATCH_WINDOWS];
+  bit watch_locked_read [NUM_BANDS][WATCH_WINDOWS];
+
+  // status reads
+  bit watch_status_last = 1'b0;
+  logic [31:0] watch_status;
+  bit watch_status_known = 1'b0;
+  longint watch_status_request;
+  int watch_status_resets;
+  longint watch_gap;
+  int watch_short_reads;
+  longint watch_first_short;
+  logic [31:0] watch_short_value;
+  logic [31:0] watch_acq_status;
+  bit watch_acq_known = 1'b0;
+  longint watch_acq_request;
+
+  // decision-directed offs and ons, and losses of input, each as the span of
+  // the two reads around it
+  int watch_off_count [NUM_BANDS];
+  longint watch_off_from [NUM_BANDS][WATCH_EVENTS];
+  longint watch_off_to [NUM_BANDS][WATCH_EVENTS];
+  int watch_on_count [NUM_BANDS];
+  longint watch_on_from [NUM_BANDS];
+  longint watch_on_to [NUM_BANDS];
+  int watch_loss_count [NUM_BANDS];
+  longint watch_loss_from [NUM_BANDS];
+  longint watch_loss_to [NUM_BANDS];
+
+  always @(negedge rst_n) core_resets++;
+
+  function automatic int windows_closed(int band);
+    return live_ordinal[band] / WINDOW_SYMBOLS;
+  endfunction
+
+  function automatic void watch_open(int band, int window);
+    watch_read[band][window % WATCH_WINDOWS] = 1'b0;
+    watch_locked_read[band][window % WATCH_WINDOWS] = 1'b0;
+  endfunction
+
+  function automatic void watch_from_now(int band);
+    watch_windows[band] = 0;
+    watch_epoch[band]++;
+    for (int w = 0; w < WATCH_WINDOWS; w++) watch_open(band, w);
+  endfunction
+
+  task automatic watch_start();
+    watch_status_known = 1'b0;
+    watch_acq_known = 1'b0;
+    watch_acq = 1'b0;
+    watching = 1'b1;
+    while (!watch_status_known) @(posedge clk);
+  endtask
+
+  // still open at a read's acknowledge
+  function automatic bit still_open(int band, int window, longint ack);
+    return windows_closed(band) <= window || watch_last_entry[band][window % WATCH_WINDOWS] >= ack;
+  endfunction
+
+  function automatic bit window_known(int band, int window);
+    return window >= 0 && window < watch_windows[band] && watch_read[band][window % WATCH_WINDOWS];
+  endfunction
+
+  function automatic logic [31:0] window_sum(int band, int window);
+    return window_known(band, window) ? watch_sum[band][window % WATCH_WINDOWS] : '0;
+  endfunction
+
+  function automatic string window_text(int band, int window);
+    return window_known(band, window) ? $sformatf("%0d", window_sum(band, window)) : "unread";
+  endfunction
+
+  // above UNLOCK_THRESH while the band was locked
+  function automatic bit window_above(int band, int window);
+    int slot;
+    slot = window % WATCH_WINDOWS;
+    return window_known(band, window) && watch_locked_read[band][slot] && watch_locked[band][slot]
+           && window_sum(band, window) > watch_unlock_thresh;
+  endfunction
+
+  // The oldest window whose sum is in its MSE register. A window whose
+  // successor has closed can no longer be read.
+  function automatic int watch_due_band();
+    int due;
+    int slot;
+    due = -1;
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      while (watch_windows[b] + 1 < windows_closed(b)) watch_windows[b]++;
+      slot = watch_windows[b] % WATCH_WINDOWS;
+      if (watch_windows[b] < windows_closed(b) && cycle >= watch_last_entry[b][slot] + WATCH_LATENCY
+          && (due < 0 || watch_last_entry[b][slot] < watch_last_entry[due][watch_windows[due] % WATCH_WINDOWS])) begin
+        due = b;
+      end
+    end
+    return due;
+  endfunction
+
+  task automatic watch_sum_read(int band);
+    logic [31:0] value;
+    int window;
+    int epoch;
+    window = watch_windows[band];
+    epoch = watch_epoch[band];
+    reg_read(ADDR_MSE + 12'(band), value);
+    if (epoch == watch_epoch[band] && window == watch_windows[band]) begin
+      if (still_open(band, window + 1, reg_ack_cycle)) begin
+        watch_sum[band][window % WATCH_WINDOWS] = value;
+        watch_read[band][window % WATCH_WINDOWS] = 1'b1;
+      end
+      watch_windows[band]++;
+      if (verbose) $display("WATCH band %0d window %0d sum %s%s at cycle %0d", band, window, window_text(band, window),
+                            window_above(band, window) ? " above" : "", reg_ack_cycle);
+    end
+  endtask
+
+  task automatic watch_status_read();
+    logic [31:0] value;
+    int open [NUM_BANDS];
+    int epoch [NUM_BANDS];
+    int resets;
+    longint request;
+    longint ack;
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      open[b] = windows_closed(b);
+      epoch[b] = watch_epoch[b];
+    end
+    resets = core_resets;
+    reg_read(ADDR_LOCK_STATUS, value);
+    request = reg_request_cycle;
+    ack = reg_ack_cycle;
+    if (resets != core_resets) begin
+      watch_status_known = 1'b0;
+      return;
+    end
+
+    // lock state in each band's open window, once the last one is judged
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      if (epoch[b] == watch_epoch[b] && still_open(b, open[b], ack)
+          && (open[b] == 0 || request >= watch_last_entry[b][(open[b] - 1) % WATCH_WINDOWS] + WATCH_LATENCY)) begin
+        watch_locked[b][open[b] % WATCH_WINDOWS] = value[b];
+        watch_locked_read[b][open[b] % WATCH_WINDOWS] = 1'b1;
+      end
+    end
+
+    // changes of the decision-directed bits
+    if (watch_status_known && watch_status_resets == resets) begin
+      for (int b = 0; b < NUM_BANDS; b++) begin
+        if (watch_status[8 + b] && !value[8 + b]) begin
+          watch_off_from[b][watch_off_count[b] % WATCH_EVENTS] = watch_status_request;
+          watch_off_to[b][watch_off_count[b] % WATCH_EVENTS] = ack;
+          watch_off_count[b]++;
+          if (verbose) $display("WATCH band %0d decision-directed off between cycles %0d and %0d", b, watch_status_request, ack);
+        end else if (!watch_status[8 + b] && value[8 + b]) begin
+          watch_on_from[b] = watch_status_request;
+          watch_on_to[b] = ack;
+          watch_on_count[b]++;
+          if (verbose) $display("WATCH band %0d decision-directed on between cycles %0d and %0d", b, watch_status_request, ack);
+        end
+      end
+      if (ack - watch_status_request > watch_gap) watch_gap = ack - watch_status_request;
+    end
+    if (value[13:0] != 14'h3F3F) begin
+      if (watch_short_reads == 0) begin
+        watch_first_short = ack;
+        watch_short_value = value;
+      end
+      watch_short_reads++;
+    end
+    watch_status = value;
+    watch_status_request = request;
+    watch_status_resets = resets;
+    watch_status_known = 1'b1;
+  endtask
+
+  task automatic watch_acq_read();
+    logic [31:0] value;
+    reg_read(ADDR_ACQ_STATUS, value);
+    if (watch_acq_known) begin
+      for (int b = 0; b < NUM_BANDS; b++) begin
+        if (!watch_acq_status[16 + b] && value[16 + b]) begin
+          watch_loss_from[b] = watch_acq_request;
+          watch_loss_to[b] = reg_ack_cycle;
+          watch_loss_count[b]++;
+        end
+      end
+    end
+    watch_acq_status = value;
+    watch_acq_request = reg_request_cycle;
+    watch_acq_known = 1'b1;
+  endtask
+
+  // LOCK_STATUS in every other read, with an MSE register when one is due
+  // and otherwise ACQ_STATUS while watch_acq is set
+  initial begin
+    int band;
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      watch_epoch[b] = 0;
+      watch_off_count[b] = 0;
+      watch_on_count[b] = 0;
+      watch_loss_count[b] = 0;
+      watch_from_now(b);
+    end
+    forever begin
+      if (!watching) begin
+        @(posedge clk);
+      end else if (!watch_status_last) begin
+        watch_status_read();
+        watch_status_last = 1'b1;
+      end else begin
+        band = watch_due_band();
+        watch_status_last = 1'b0;
+        if (band >= 0) begin
+          watch_sum_read(band);
+        end else if (watch_acq) begin
+          watch_acq_read();
+        end else begin
+          watch_status_read();
+          watch_status_last = 1'b1;
+        end
+      end
+    end
+  end
+
   for (genvar b = 0; b < NUM_BANDS; b++) begin : g_lane
     logic [31:0] last_word;
 
@@ -312,6 +557,7 @@
       demap_quadrant[b] = 0;
       clean_offset[b] = 0;
       impaired[b] = 1'b0;
+      impaired_noise[b] = IMPAIRED_NOISE;
       source_phase[b] = 0.0;
       source_frequency[b] = 0.0;
       noise_state[b] = 32'h9E37_79B9 + 32'(b) * 32'h0101_0101;
@@ -380,9 +626,9 @@
               source_phase[b] += source_frequency[b];
               source_phase[b] -= $floor(source_phase[b]);
               noise_state[b] = xorshift(noise_state[b]);
-              value_i = sat(int'(turned_i) + int'(noise_state[b] % 32'(2 * IMPAIRED_NOISE + 1)) - IMPAIRED_NOISE, 8);
+              value_i = sat(int'(turned_i) + int'(noise_state[b] % 32'(2 * impaired_noise[b] + 1)) - impaired_noise[b], 8);
               noise_state[b] = xorshift(noise_state[b]);
-              value_q = sat(int'(turned_q) + int'(noise_state[b] % 32'(2 * IMPAIRED_NOISE + 1)) - IMPAIRED_NOISE, 8);
+              value_q = sat(int'(turned_q) + int'(noise_state[b] % 32'(2 * impaired_noise[b] + 1)) - impaired_noise[b], 8);
             end
             // the centre tap sees the later sample when its position is even
             if (CENTRE % 2 == 0) begin
@@ -425,6 +671,10 @@
         end
         if (live[b]) begin
           push_live(b, data, bits);
+          if (live_ordinal[b] % WINDOW_SYMBOLS == 0) begin
+            watch_last_entry[b][(live_ordinal[b] / WINDOW_SYMBOLS - 1) % WATCH_WINDOWS] = cycle + 1;
+            watch_open(b, live_ordinal[b] / WINDOW_SYMBOLS);
+          end
         end
       end
 
@@ -539,16 +789,27 @@
   end
 
   // register port master
+  // Callers take turns in the order they asked, so that the lock watch's
+  // reads interleave with a test's own.
   int reg_timeout = 4000;
   int last_reg_cycles;
+  int reg_tickets = 0;
+  int reg_serving = 0;
+  longint reg_request_cycle;
+  longint reg_ack_cycle;
 
   task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
     int waited;
+    int ticket;
+    ticket = reg_tickets;
+    reg_tickets++;
+    while (reg_serving != ticket) @(posedge reg_clk);
     @(posedge reg_clk);
     reg_we <= write;
     reg_addr <= addr;
     reg_wdata <= wdata;
     reg_req <= 1'b1;
+    reg_request_cycle = cycle;
     waited = 0;
     do begin
       @(posedge reg_clk);
@@ -559,6 +820,7 @@
       end
     end while (reg_ack !== 1'b1);
     last_reg_cycles = waited;
+    reg_ack_cycle = cycle;
     rdata = reg_rdata;
     if (!write && $isunknown(rdata)) fail($sformatf("read of %03h returned unknown bits %h", addr, rdata));
     reg_req <= 1'b0;
@@ -571,6 +833,7 @@
         $finish;
       end
     end while (reg_ack !== 1'b0);
+    reg_serving++;
   endtask
 
   task automatic reg_write(logic [11:0] addr, logic [31:0] wdata);
@@ -753,6 +1016,7 @@
     for (int b = 0; b < NUM_BANDS; b++) begin
       if (mask[b]) begin
         reset_checks(b);
+        watch_from_now(b);
         file_stop[b] = 0;
         live[b] = 1'b1;
         if (has_expect[b]) begin
@@ -989,9 +1253,13 @@
       capture_symbols[b] = 0;
       clean_offset[b] = 0;
       impaired[b] = 1'b0;
+      impaired_noise[b] = IMPAIRED_NOISE;
+      valid_per_1024[b] = 1024;
       source_phase[b] = 0.0;
       source_frequency[b] = 0.0;
     end
+    watching = 1'b0;
+    watch_acq = 1'b0;
   endtask
 
   task automatic run_test(string name);
@@ -1009,6 +1277,8 @@
       "lockreplay": test_lockreplay();
       "windows": test_windows();
       "pullin": test_pullin();
+      "t3step": test_t3step();
+      "t3rise": test_t3rise();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/tabla_eq_tb_tests.svh
+++ b/tb/tabla_eq_tb_tests.svh
@@ -1144,3 +1144,452 @@
     end
     if (missed != "") fail($sformatf("pullin %s: bands%s missed", name, missed));
   endtask
+
+  // Lock rule runs, on impaired 64-QAM in every band at the pullin run's
+  // thresholds. This source's locked window sum lies close to the reset lock
+  // threshold, so the reset values would not hold the bands in lock. The
+  // checks see the design only at its ports, through the lock watch.
+  localparam int T3_STEPS = 48;
+  localparam int T3_STEP_WINDOWS = 4;
+  localparam int T3_RISE_NOISE = 8;
+  localparam int T3_RISE_SYMBOLS = 4 * WINDOW_SYMBOLS;
+  localparam int T3_BURST_NOISE = 12;
+  localparam int T3_BURST_SYMBOLS = 256;
+  localparam int T3_BURST_OFFSET = 128;
+
+  // allowance from the last symbol of a window to the lock unit's command
+  localparam int T3_LATENCY = 64;
+
+  // The widest span allowed from the request of one LOCK_STATUS read to the
+  // acknowledge of the next. A decision-directed bit is seen to change at
+  // most this late, so every bound below carries it once.
+  localparam int T3_RESOLUTION = 256;
+
+  // from a loss-of-input message to decision-directed off
+  localparam int T3_LOSS_LATENCY = 16;
+
+  task automatic t3_bring_up(int mask);
+    watching = 1'b0;
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      if (mask[b]) begin
+        source_qam16[b] = 1'b0;
+        source_turn[b] = 0;
+        demap_qam16[b] = 1'b0;
+        demap_quadrant[b] = 0;
+        impaired[b] = 1'b1;
+        impaired_noise[b] = IMPAIRED_NOISE;
+        source_phase[b] = 0.0;
+        source_frequency[b] = 0.0;
+        reg_write(band_addr(b, BAND_MODE), mode_word(1'b0, 1, 1'b0, 0));
+        for (int set = 0; set < 3; set++) begin
+          for (int k = 0; k < NUM_TAPS; k++) begin
+            if (default_set_tap(set, k) != 0) write_set(b, set, k, 32'(PULLIN_TAP));
+          end
+        end
+      end
+    end
+    reg_write(ADDR_LOCK_THRESH, PULLIN_LOCK_THRESH);
+    reg_write(ADDR_UNLOCK_THRESH, PULLIN_UNLOCK_THRESH);
+    acquire(mask, 0, 20000);
+    go_live(mask);
+    wait_lock(mask, PULLIN_FIRST_LOCK_CYCLES);
+    reg_read(ADDR_UNLOCK_THRESH, watch_unlock_thresh);
+    watch_start();
+  endtask
+
+  function automatic string signed_text(int value);
+    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
+  endfunction
+
+  // windows read or missed by the lock watch
+  task automatic t3_wait_windows(int band, int count, int limit);
+    int start;
+    start = int'(cycle);
+    while (watch_windows[band] < count) begin
+      @(posedge clk);
+      if (int'(cycle) - start > limit) begin
+        fail($sformatf("band %0d: live window %0d did not arrive", band, count - 1));
+        return;
+      end
+    end
+  endtask
+
+  function automatic int t3_window_cycles(int band);
+    return valid_per_1024[band] == 1024 ? WINDOW_SYMBOLS : 2 * WINDOW_SYMBOLS;
+  endfunction
+
+  // Decision-directed offs counted from here, and the spacing of the reads.
+  // We wait for a LOCK_STATUS read that starts here, since the read before
+  // may have waited behind a test's own accesses.
+  task automatic t3_mark(output int off_count [NUM_BANDS]);
+    longint start;
+    start = cycle;
+    while (watching && (!watch_status_known || watch_status_request < start)) @(posedge clk);
+    for (int b = 0; b < NUM_BANDS; b++) off_count[b] = watch_off_count[b];
+    watch_gap = 0;
+  endtask
+
+  task automatic t3_polled(string what);
+    if (!watching) begin
+      fail($sformatf("%s: the lock watch is not running", what));
+    end else if (watch_gap > T3_RESOLUTION) begin
+      fail($sformatf("%s: LOCK_STATUS reads up to %0d cycles apart, more than %0d", what, watch_gap, T3_RESOLUTION));
+    end
+  endtask
+
+  // A noise burst inside the next window but one of each band of the mask.
+  // Each such window must read above UNLOCK_THRESH while locked, and we
+  // return once it has been read, with the given number of windows after it.
+  task automatic t3_burst(int mask, int after, output int window [NUM_BANDS]);
+    int start [NUM_BANDS];
+    int waiting;
+    waiting = mask;
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      window[b] = live_ordinal[b] / WINDOW_SYMBOLS + 2;
+      start[b] = window[b] * WINDOW_SYMBOLS + T3_BURST_OFFSET;
+    end
+    while (waiting != 0) begin
+      @(negedge clk);
+      for (int b = 0; b < NUM_BANDS; b++) begin
+        if (waiting[b] && live_ordinal[b] == start[b]) impaired_noise[b] = T3_BURST_NOISE;
+        if (waiting[b] && live_ordinal[b] == start[b] + T3_BURST_SYMBOLS) begin
+          impaired_noise[b] = IMPAIRED_NOISE;
+          waiting[b] = 1'b0;
+        end
+      end
+    end
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      if (mask[b]) begin
+        t3_wait_windows(b, window[b] + 1 + after, (2 + after) * t3_window_cycles(b) + T3_RESOLUTION);
+        if (!window_above(b, window[b])) begin
+          fail($sformatf("band %0d: burst window sum %s not above UNLOCK_THRESH while locked", b, window_text(b, window[b])));
+        end
+      end
+    end
+  endtask
+
+  // no decision-directed off since the mark, and locked in LOCK_STATUS
+  task automatic t3_held(int mask, int off_count [NUM_BANDS], string what);
+    logic [31:0] value;
+    t3_polled(what);
+    reg_read(ADDR_LOCK_STATUS, value);
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      if (mask[b] && (watch_off_count[b] != off_count[b] || !value[b] || !value[8 + b])) begin
+        fail($sformatf("band %0d: %s unlocked it: %0d decision-directed off, LOCK_STATUS %08h, windows %s",
+                       b, what, watch_off_count[b] - off_count[b], value, window_text(b, watch_windows[b] - 1)));
+      end
+    end
+  endtask
+
+  // Carrier phase steps of 10, 11 and 12 degrees, 16 of each size, each at
+  // its own offset in the window. Step n of a size lands 64 n symbols into
+  // its window, plus 21 symbols per size, and every band takes eight steps
+  // of alternate signs, four windows apart.
+  task automatic test_t3step();
+    int step_band [T3_STEPS];
+    int step_degrees [T3_STEPS];
+    int step_ordinal [T3_STEPS];
+    int step_off [T3_STEPS];
+    longint step_cycle [T3_STEPS];
+    int taken [NUM_BANDS];
+    int first_window [NUM_BANDS];
+    int last_step [NUM_BANDS];
+    int off_start [NUM_BANDS];
+    int remaining;
+    int band;
+    int window;
+    int event_index;
+    int found;
+    int unlocked;
+    int lifted;
+    int unread;
+    int early;
+    int first_of_size [3];
+    string text;
+
+    watchdog_cycles = cycle + 100000;
+    t3_bring_up(ALL_BANDS);
+
+    // schedule
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      taken[b] = 0;
+      last_step[b] = -1;
+      first_window[b] = live_ordinal[b] / WINDOW_SYMBOLS + 2;
+    end
+    for (int size = 0; size < 3; size++) begin
+      for (int m = 0; m < 16; m++) begin
+        band = (m + 2 * size) % NUM_BANDS;
+        step_band[16 * size + m] = band;
+        step_degrees[16 * size + m] = (taken[band] % 2 == 0 ? 1 : -1) * (10 + size);
+        step_ordinal[16 * size + m] = (first_window[band] + T3_STEP_WINDOWS * taken[band]) * WINDOW_SYMBOLS
+                                      + 64 * m + 21 * size + 8;
+        step_cycle[16 * size + m] = -1;
+        step_off[16 * size + m] = -1;
+        last_step[band] = 16 * size + m;
+        taken[band]++;
+      end
+    end
+
+    // steps
+    t3_mark(off_start);
+    watch_short_reads = 0;
+    remaining = T3_STEPS;
+    while (remaining > 0) begin
+      @(negedge clk);
+      for (int n = 0; n < T3_STEPS; n++) begin
+        band = step_band[n];
+        if (step_cycle[n] < 0 && live_ordinal[band] == step_ordinal[n]) begin
+          source_phase[band] += real'(step_degrees[n]) / 360.0;
+          source_phase[band] -= $floor(source_phase[band]);
+          step_cycle[n] = cycle + 1;
+          remaining--;
+        end
+      end
+    end
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      t3_wait_windows(b, step_ordinal[last_step[b]] / WINDOW_SYMBOLS + 3, 4 * WINDOW_SYMBOLS);
+    end
+    t3_polled("t3step");
+
+    // each decision-directed off goes to the band's last step before it
+    early = 0;
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      for (int k = off_start[b]; k < watch_off_count[b]; k++) begin
+        event_index = k % WATCH_EVENTS;
+        found = -1;
+        for (int n = 0; n < T3_STEPS; n++) begin
+          if (step_band[n] == b && step_cycle[n] <= watch_off_to[b][event_index]
+              && (found < 0 || step_cycle[n] > step_cycle[found])) found = n;
+        end
+        if (found < 0) begin
+          early++;
+        end else if (step_off[found] < 0) begin
+          step_off[found] = event_index;
+        end
+      end
+    end
+
+    // each step with its two windows
+    unlocked = 0;
+    lifted = 0;
+    unread = 0;
+    for (int size = 0; size < 3; size++) first_of_size[size] = -1;
+    for (int n = 0; n < T3_STEPS; n++) begin
+      band = step_band[n];
+      window = step_ordinal[n] / WINDOW_SYMBOLS;
+      text = $sformatf("band %0d %s deg at offset %0d (cycle %0d): windows %s and %s",
+                       band, signed_text(step_degrees[n]), step_ordinal[n] % WINDOW_SYMBOLS, step_cycle[n],
+                       window_text(band, window), window_text(band, window + 1));
+      if (!window_known(band, window) || !window_known(band, window + 1)) unread++;
+      if (window_above(band, window) || window_above(band, window + 1)) lifted++;
+      if (step_off[n] >= 0) begin
+        text = {text, $sformatf(", decision-directed off between cycles %0d and %0d",
+                                watch_off_from[band][step_off[n]], watch_off_to[band][step_off[n]])};
+        unlocked++;
+        if (first_of_size[n / 16] < 0) first_of_size[n / 16] = n;
+      end
+      $display("T3STEP %s", text);
+    end
+    for (int size = 0; size < 3; size++) begin
+      if (first_of_size[size] >= 0) begin
+        band = step_band[first_of_size[size]];
+        window = step_ordinal[first_of_size[size]] / WINDOW_SYMBOLS;
+        fail($sformatf("t3step band %0d: a %s degree step at offset %0d unlocked it, windows %s and %s, decision-directed off between cycles %0d and %0d",
+                       band, signed_text(step_degrees[first_of_size[size]]), step_ordinal[first_of_size[size]] % WINDOW_SYMBOLS,
+                       window_text(band, window), window_text(band, window + 1),
+                       watch_off_from[band][step_off[first_of_size[size]]], watch_off_to[band][step_off[first_of_size[size]]]));
+      end
+    end
+    $display("T3STEP %0d of %0d steps lifted a window above UNLOCK_THRESH, %0d unlocked their band; LOCK_STATUS reads at most %0d cycles apart",
+             lifted, T3_STEPS, unlocked, watch_gap);
+    if (unread > 0) fail($sformatf("t3step: %0d steps with a window missing from the MSE reads", unread));
+    if (lifted == 0) fail("t3step: no step lifted a window above UNLOCK_THRESH, so the rule went untried");
+    if (unlocked > 0) fail($sformatf("t3step: %0d of %0d steps unlocked their band", unlocked, T3_STEPS));
+    if (early > 0) fail($sformatf("t3step: %0d decision-directed offs before the first step", early));
+    if (watch_short_reads > 0) begin
+      fail($sformatf("t3step: %0d LOCK_STATUS reads not all locked, the first %08h at cycle %0d",
+                     watch_short_reads, watch_short_value, watch_first_short));
+    end
+  endtask
+
+  // A sustained rise, noise of -8 to 8 for four windows, in every band, with
+  // bands 3 to 5 at 512 symbols in 1,024 cycles, the lowest rate that sends
+  // no loss message. Each band must send decision-directed off on the second
+  // live window in a row above the threshold, within three of its windows of
+  // the rise, and on within two of its end. Then the review points: a band
+  // start after a window above the threshold, loss of input, and a core
+  // reset.
+  localparam int T3_RISE_OFFSET [NUM_BANDS] = '{100, 800, 1000, 100, 800, 1000};
+
+  task automatic test_t3rise();
+    int rise_ordinal [NUM_BANDS];
+    longint rise_cycle [NUM_BANDS];
+    longint end_cycle [NUM_BANDS];
+    int off_before [NUM_BANDS];
+    int on_before [NUM_BANDS];
+    int off_count [NUM_BANDS];
+    int loss_count [NUM_BANDS];
+    int window [NUM_BANDS];
+    int first;
+    int second;
+    int waiting;
+    int span;
+    int offs;
+    int off_bound;
+    int on_bound;
+    longint off_from;
+    longint off_to;
+    longint on_from;
+    longint on_to;
+    longint limit;
+    longint start;
+    logic [31:0] value;
+    string text;
+
+    watchdog_cycles = cycle + 200000;
+    t3_bring_up(ALL_BANDS);
+    for (int b = 3; b < NUM_BANDS; b++) valid_per_1024[b] = 512;
+
+    // Rise. A band's symbol n entered in the cycle that its count reached n + 1.
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      rise_ordinal[b] = (live_ordinal[b] / WINDOW_SYMBOLS + 2) * WINDOW_SYMBOLS + T3_RISE_OFFSET[b];
+      rise_cycle[b] = -1;
+      end_cycle[b] = -1;
+      on_before[b] = watch_on_count[b];
+    end
+    t3_mark(off_before);
+    waiting = ALL_BANDS;
+    while (waiting != 0) begin
+      @(negedge clk);
+      for (int b = 0; b < NUM_BANDS; b++) begin
+        if (live_ordinal[b] == rise_ordinal[b] && impaired_noise[b] != T3_RISE_NOISE && rise_cycle[b] < 0) begin
+          impaired_noise[b] = T3_RISE_NOISE;
+        end
+        if (live_ordinal[b] == rise_ordinal[b] + 1 && rise_cycle[b] < 0) rise_cycle[b] = cycle;
+        if (waiting[b] && live_ordinal[b] == rise_ordinal[b] + T3_RISE_SYMBOLS) begin
+          impaired_noise[b] = IMPAIRED_NOISE;
+          end_cycle[b] = cycle;
+          waiting[b] = 1'b0;
+        end
+      end
+    end
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      limit = end_cycle[b] + 2 * t3_window_cycles(b) + T3_LATENCY + T3_RESOLUTION;
+      while (cycle < limit && !(watch_on_count[b] > on_before[b] && watch_on_to[b] > end_cycle[b])) @(posedge clk);
+    end
+    t3_polled("t3rise");
+
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      span = t3_window_cycles(b);
+      off_bound = 3 * span + T3_LATENCY + T3_RESOLUTION;
+      on_bound = 2 * span + T3_LATENCY + T3_RESOLUTION;
+      first = rise_ordinal[b] / WINDOW_SYMBOLS;
+      offs = watch_off_count[b] - off_before[b];
+      off_from = offs > 0 ? watch_off_from[b][off_before[b] % WATCH_EVENTS] : -1;
+      off_to = offs > 0 ? watch_off_to[b][off_before[b] % WATCH_EVENTS] : -1;
+      on_from = watch_on_count[b] > on_before[b] ? watch_on_from[b] : -1;
+      on_to = watch_on_count[b] > on_before[b] ? watch_on_to[b] : -1;
+
+      // the second live window in a row above the threshold while locked
+      second = -1;
+      for (int w = first + 1; w < watch_windows[b] && second < 0; w++) begin
+        if (window_above(b, w - 1) && window_above(b, w)) second = w;
+      end
+
+      text = $sformatf("band %0d, %0d symbols in 1,024 cycles, rise at offset %0d: windows", b, valid_per_1024[b], T3_RISE_OFFSET[b]);
+      for (int w = first; w < first + 6 && w < watch_windows[b]; w++) begin
+        text = {text, $sformatf(" %s%s", window_text(b, w), window_above(b, w) ? "*" : "")};
+      end
+      text = {text, $sformatf("; decision-directed off %0d to %0d cycles after the rise (bound %0d), on %0d to %0d cycles after its end (bound %0d)",
+                              off_from - rise_cycle[b], off_to - rise_cycle[b], off_bound,
+                              on_from - end_cycle[b], on_to - end_cycle[b], on_bound)};
+      if (second >= 0) text = {text, $sformatf("; second window above closed at %0d", watch_last_entry[b][second % WATCH_WINDOWS] - rise_cycle[b])};
+      $display("T3RISE %s", text);
+
+      if (offs != 1) begin
+        fail($sformatf("band %0d: %0d decision-directed off in the rise, expected one", b, offs));
+      end
+      if (offs > 0 && (second < 0 || off_to < watch_last_entry[b][second % WATCH_WINDOWS])) begin
+        fail($sformatf("band %0d: decision-directed off with no cause between cycles %0d and %0d, before any second live window in a row above UNLOCK_THRESH %0d",
+                       b, off_from, off_to, watch_unlock_thresh));
+      end else if (offs > 0 && off_from > watch_last_entry[b][second % WATCH_WINDOWS] + T3_LATENCY) begin
+        fail($sformatf("band %0d: no decision-directed off within %0d cycles of the second live window in a row above UNLOCK_THRESH", b, T3_LATENCY));
+      end
+      if (off_to < 0 || off_to - rise_cycle[b] > off_bound) begin
+        fail($sformatf("band %0d: no decision-directed off within %0d cycles of the rise", b, off_bound));
+      end
+      if (on_to < 0 || on_to <= end_cycle[b] || on_to - end_cycle[b] > on_bound) begin
+        fail($sformatf("band %0d: no decision-directed on within %0d cycles of the end of the rise", b, on_bound));
+      end
+    end
+    reg_read(ADDR_LOCK_STATUS, value);
+    check_equal("LOCK_STATUS after the rise", value[13:0], 14'h3F3F);
+    reg_read(ADDR_ACQ_STATUS, value);
+    check_equal("ACQ_STATUS loss of input after the rise", value[21:16], 0);
+
+    // a window above the threshold, then a band start, in bands 0 and 1
+    t3_mark(off_count);
+    t3_burst(6'h03, 0, window);
+    t3_held(6'h03, off_count, "one window above UNLOCK_THRESH");
+    t3_mark(off_count);
+    start = cycle;
+    acquire(6'h03, 0, 20000);
+    for (int b = 0; b < 2; b++) begin
+      if (watch_off_count[b] != off_count[b] + 1 || watch_off_to[b][off_count[b] % WATCH_EVENTS] - start > 2 * T3_RESOLUTION) begin
+        fail($sformatf("band %0d: %0d decision-directed off in a band start, expected one within %0d cycles",
+                       b, watch_off_count[b] - off_count[b], 2 * T3_RESOLUTION));
+      end
+    end
+    go_live(6'h03);
+    wait_lock(6'h03, PULLIN_FIRST_LOCK_CYCLES);
+    t3_mark(off_count);
+    t3_burst(6'h03, 1, window);
+    t3_held(6'h03, off_count, "one window above UNLOCK_THRESH after a band start");
+
+    // loss of input, in band 2 with no window above and in band 3 just after one
+    t3_mark(off_count);
+    t3_burst(6'h08, 0, window);
+    for (int b = 0; b < NUM_BANDS; b++) loss_count[b] = watch_loss_count[b];
+    watch_acq = 1'b1;
+    while (!watch_acq_known) @(posedge clk);
+    source[2] = SOURCE_IDLE;
+    source[3] = SOURCE_IDLE;
+    limit = cycle + 3 * LOI_WINDOW_CYCLES;
+    while (cycle < limit && (watch_loss_count[2] == loss_count[2] || watch_loss_count[3] == loss_count[3])) @(posedge clk);
+    wait_cycles(2 * T3_RESOLUTION);
+    watch_acq = 1'b0;
+    t3_polled("loss of input");
+    for (int b = 2; b < 4; b++) begin
+      off_from = watch_off_count[b] > off_count[b] ? watch_off_from[b][off_count[b] % WATCH_EVENTS] : -1;
+      off_to = watch_off_count[b] > off_count[b] ? watch_off_to[b][off_count[b] % WATCH_EVENTS] : -1;
+      $display("T3LOSS band %0d: loss of input between cycles %0d and %0d, decision-directed off between cycles %0d and %0d",
+               b, watch_loss_from[b], watch_loss_to[b], off_from, off_to);
+      if (watch_loss_count[b] != loss_count[b] + 1 || watch_off_count[b] != off_count[b] + 1
+          || off_to <= watch_loss_from[b] || off_from >= watch_loss_to[b] + T3_LOSS_LATENCY
+          || watch_loss_to[b] - watch_loss_from[b] > T3_RESOLUTION) begin
+        fail($sformatf("band %0d: loss of input between cycles %0d and %0d, %0d decision-directed off, the first between cycles %0d and %0d",
+                       b, watch_loss_from[b], watch_loss_to[b], watch_off_count[b] - off_count[b], off_from, off_to));
+      end
+    end
+    reg_read(ADDR_LOCK_STATUS, value);
+    check_equal("LOCK_STATUS of bands 2 and 3 after loss of input", {value[11:10], value[3:2]}, 0);
+    reg_read(ADDR_ACQ_STATUS, value);
+    check_equal("ACQ_STATUS loss of input", value[21:16], 6'h0C);
+
+    // a window above the threshold, then a core reset in mid-traffic
+    t3_burst(6'h33, 0, window);
+    stray_llr_allowed = 1'b1;
+    for (int b = 0; b < NUM_BANDS; b++) live[b] = 1'b0;
+    core_reset_pulse(12);
+    wait_cycles(CORE_DRAIN_CYCLES + 2 * NUM_BANDS);
+    for (int b = 0; b < NUM_BANDS; b++) begin
+      reset_checks(b);
+      source[b] = SOURCE_IDLE;
+      valid_per_1024[b] = 1024;
+    end
+    stray_llr_allowed = 1'b0;
+    t3_bring_up(ALL_BANDS);
+    t3_mark(off_count);
+    t3_burst(ALL_BANDS, 1, window);
+    t3_held(ALL_BANDS, off_count, "the first window above UNLOCK_THRESH after a core reset");
+  endtask
