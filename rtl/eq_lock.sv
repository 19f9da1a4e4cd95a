// Keeps each band's MSE and lock state from the live window sums on the
// westbound bus. A band locks below LOCK_THRESH and unlocks on the second
// live window in a row above UNLOCK_THRESH, and we send decision-directed on
// or off whenever the lock state differs from what the band was last told.
module eq_lock
  import eq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       lock_thresh_we,
  input  logic                       unlock_thresh_we,
  input  logic [31:0]                write_data,

  input  logic                       west_valid,
  input  logic [2:0]                 west_band,
  input  logic [2:0]                 west_kind,
  input  logic [31:0]                west_data,

  input  logic [NUM_BANDS-1:0]       acquiring,
  input  logic [NUM_BANDS-1:0]       band_start,
  input  logic [NUM_BANDS-1:0]       loss_set,

  output logic [NUM_BANDS-1:0]       locked,
  output logic [NUM_BANDS-1:0]       dd,
  output logic [NUM_BANDS-1:0]       loss,
  output logic [31:0]                lock_thresh,
  output logic [31:0]                unlock_thresh,
  output logic [NUM_BANDS-1:0][31:0] mse,

  output logic                       spine_valid,
  output logic [2:0]                 spine_band,
  output logic [2:0]                 spine_cmd,
  input  logic                       spine_grant
);

  logic                 sum_valid;
  logic                 sum_live;
  logic                 sum_loss;
  logic [2:0]           sum_band;
  logic [31:0]          sum_data;
  logic                 sum_below;
  logic                 sum_above;
  logic [NUM_BANDS-1:0] sum_here;
  logic [NUM_BANDS-1:0] lock_now;
  logic [NUM_BANDS-1:0] window_over;
  logic [NUM_BANDS-1:0] over;
  logic [NUM_BANDS-1:0] unlock_now;
  logic [NUM_BANDS-1:0] loss_now;
  logic [NUM_BANDS-1:0] mse_write;
  logic [NUM_BANDS-1:0] mse_clk;
  logic                 lock_thresh_clk;
  logic                 unlock_thresh_clk;
  logic [NUM_BANDS-1:0] change;
  logic [2:0]           send_band;
  logic [NUM_BANDS-1:0] sent;

  // message register, with both comparisons made on the way in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= west_valid && (west_kind == STS_WINDOW_LIVE || west_kind == STS_LOSS);
    end
  end

  always_ff @(posedge clk) begin
    sum_live <= west_kind == STS_WINDOW_LIVE;
    sum_loss <= west_kind == STS_LOSS;
    sum_band <= west_band;
    sum_data <= west_data;
    sum_below <= west_data < lock_thresh;
    sum_above <= west_data > unlock_thresh;
  end

  // lock decisions
  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      sum_here[b] = sum_valid && sum_band == 3'(b);
      mse_write[b] = sum_here[b] && sum_live;
      lock_now[b] = mse_write[b] && !acquiring[b] && !locked[b] && sum_below;
      window_over[b] = mse_write[b] && !acquiring[b] && locked[b] && sum_above;
      unlock_now[b] = window_over[b] && over[b];
      loss_now[b] = sum_here[b] && sum_loss && !acquiring[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= '0;
      loss <= '0;
    end else begin
      locked <= (locked | lock_now) & ~unlock_now & ~loss_now & ~band_start;
      loss <= (loss | loss_now | loss_set) & ~band_start;
    end
  end

  // last live window over the threshold while locked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over <= '0;
    end else begin
      over <= (over & ~mse_write) | (window_over & mse_write);
    end
  end

  // decision-directed commands, lowest band first
  assign change = locked ^ dd;

  always_comb begin
    send_band = '0;
    for (int b = NUM_BANDS - 1; b >= 0; b--) begin
      if (change[b]) begin
        send_band = 3'(b);
      end
    end
  end

  assign spine_valid = |change;
  assign spine_band = send_band;
  assign spine_cmd = locked[send_band] ? ACQ_DD_ON : ACQ_DD_OFF;
  assign sent = spine_grant ? NUM_BANDS'(1) << send_band : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dd <= '0;
    end else begin
      dd <= (dd & ~sent) | (locked & sent);
    end
  end

  // thresholds
  eq_clock_gate u_lock_thresh_gate (
    .clk         (clk),
    .enable      (lock_thresh_we || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (lock_thresh_clk)
  );

  eq_clock_gate u_unlock_thresh_gate (
    .clk         (clk),
    .enable      (unlock_thresh_we || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (unlock_thresh_clk)
  );

  always_ff @(posedge lock_thresh_clk) begin
    if (!rst_n) begin
      lock_thresh <= LOCK_THRESH_RESET;
    end else begin
      lock_thresh <= write_data;
    end
  end

  always_ff @(posedge unlock_thresh_clk) begin
    if (!rst_n) begin
      unlock_thresh <= UNLOCK_THRESH_RESET;
    end else begin
      unlock_thresh <= write_data;
    end
  end

  // MSE per band
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_mse
    eq_clock_gate u_mse_gate (
      .clk         (clk),
      .enable      (mse_write[b] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (mse_clk[b])
    );

    logic [31:0] value;

    always_ff @(posedge mse_clk[b]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sum_data;
      end
    end

    assign mse[b] = value;
  end

endmodule
