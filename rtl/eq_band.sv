// Band partition, with every functional port registered at its boundary
module eq_band import eq_pkg::*; #(
  parameter int NUM_TAPS = NUM_TAPS_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  output logic [23:0] llr_data,
  output logic        llr_valid,

  input  logic        cfg_valid,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        acq_valid,
  input  logic [2:0]  acq_cmd,
  output logic        sts_valid,
  output logic [2:0]  sts_kind,
  output logic [31:0] sts_data,

  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_we,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched into the netlist after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic        test_enable;

  logic [31:0] smp_data_q;
  logic        smp_valid_q;
  logic        cfg_valid_q;
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        acq_valid_q;
  logic [2:0]  acq_cmd_q;
  logic        bist_en_q;
  logic        bist_valid_q;
  logic        bist_we_q;
  logic        bist_data_q;
  logic [7:0]  bist_addr_q;
  logic        bist_clear_q;

  logic        capture_start;
  logic        replay_start;
  logic [1:0]  replay_passes;
  logic        live;
  logic        capture_done;
  logic        capture_loss;
  logic        replay_done;
  logic        replay_restart;
  logic        short_trials;

  logic [1:0]  ram_access;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata [2];
  logic [1:0]  ram_fail;

  logic        eq_in_valid;
  logic [31:0] eq_in_samples;
  logic        eq_in_adapt;
  logic        eq_in_cost;
  logic        qam16;
  logic        dd_mode;
  logic        blind_in_one;
  logic        blind_in_two;
  logic        step_hold;
  logic [1:0]  quadrant;
  logic        restart;
  logic [NUM_TAPS*32-1:0] load_taps;
  logic [NUM_TAPS*32-1:0] taps;
  logic        eq_out_valid;
  logic        eq_stat_valid;
  logic        eq_stat_cost;
  logic signed [9:0] eq_out_z_i;
  logic signed [9:0] eq_out_z_q;
  logic [19:0] eq_out_error_power;
  logic [16:0] eq_out_cost_term;

  logic        demap_valid;
  logic [23:0] demap_llr;
  logic        msg_valid;
  logic [2:0]  msg_kind;
  logic [31:0] msg_data;

  assign test_enable = test_mode | scan_en;

  // The reset pin comes from a spine register in the channel and fans out to
  // every flop here, so we register it once at the boundary like the others.
  logic band_rst_n;

  always_ff @(posedge clk) begin
    band_rst_n <= rst_n;
  end
  assign scan_out = '0;

  // input boundary
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      smp_data_q <= '0;
      smp_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      acq_valid_q <= 1'b0;
      acq_cmd_q <= '0;
      bist_en_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_data_q <= 1'b0;
      bist_addr_q <= '0;
      bist_clear_q <= 1'b0;
    end else begin
      smp_data_q <= smp_data;
      smp_valid_q <= smp_valid;
      cfg_valid_q <= cfg_valid;
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      acq_valid_q <= acq_valid;
      acq_cmd_q <= acq_cmd;
      bist_en_q <= bist_en;
      bist_valid_q <= bist_valid;
      bist_we_q <= bist_we;
      bist_data_q <= bist_data;
      bist_addr_q <= bist_addr;
      bist_clear_q <= bist_clear;
    end
  end

  eq_capture u_capture (
    .clk            (clk),
    .rst_n          (band_rst_n),
    .test_enable    (test_enable),
    .smp_valid      (smp_valid_q),
    .smp_data       (smp_data_q),
    .live           (live),
    .capture_start  (capture_start),
    .replay_start   (replay_start),
    .replay_passes  (replay_passes),
    .short_trials   (short_trials),
    .capture_done   (capture_done),
    .capture_loss   (capture_loss),
    .replay_done    (replay_done),
    .replay_restart (replay_restart),
    .ram_access     (ram_access),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_rdata0     (ram_rdata[0]),
    .ram_rdata1     (ram_rdata[1]),
    .eq_valid       (eq_in_valid),
    .eq_samples     (eq_in_samples),
    .eq_adapt       (eq_in_adapt),
    .eq_cost        (eq_in_cost)
  );

  for (genvar m = 0; m < 2; m++) begin : g_sram
    eq_sram u_sram (
      .clk          (clk),
      .rst_n        (band_rst_n),
      .test_enable  (test_enable),
      .access       (ram_access[m]),
      .write        (ram_write),
      .addr         (ram_addr),
      .wdata        (ram_wdata),
      .rdata        (ram_rdata[m]),
      .bist_en      (bist_en_q),
      .bist_valid   (bist_valid_q),
      .bist_we      (bist_we_q),
      .bist_data    (bist_data_q),
      .bist_addr    (bist_addr_q),
      .bist_clear   (bist_clear_q),
      .bist_fail    (ram_fail[m])
    );
  end

  // Decision-directed mode ends on a reset or on an acquisition command
  // other than DD_ON, one cycle after the boundary register holds it. These
  // tell the error unit's blind stages that it may end in the next cycle, or
  // in the one after, from the boundary registers and from the pins.
  assign blind_in_one = !dd_mode | !band_rst_n | (acq_valid_q & (acq_cmd_q != ACQ_DD_ON));
  assign blind_in_two = blind_in_one | !rst_n | (acq_valid & (acq_cmd != ACQ_DD_ON));

  eq_equalizer #(
    .NUM_TAPS (NUM_TAPS)
  ) u_equalizer (
    .clk             (clk),
    .rst_n           (band_rst_n),
    .test_enable     (test_enable),
    .in_valid        (eq_in_valid),
    .in_samples      (eq_in_samples),
    .in_adapt        (eq_in_adapt),
    .in_cost         (eq_in_cost),
    .qam16           (qam16),
    .dd_mode         (dd_mode),
    .blind_in_two    (blind_in_two),
    .blind_in_one    (blind_in_one),
    .step_hold       (step_hold),
    .restart         (restart),
    .load_taps       (load_taps),
    .taps            (taps),
    .out_valid       (eq_out_valid),
    .out_z_i         (eq_out_z_i),
    .out_z_q         (eq_out_z_q),
    .stat_valid      (eq_stat_valid),
    .stat_cost       (eq_stat_cost),
    .out_error_power (eq_out_error_power),
    .out_cost_term   (eq_out_cost_term)
  );

  eq_demap u_demap (
    .clk       (clk),
    .rst_n     (band_rst_n),
    .qam16     (qam16),
    .quadrant  (quadrant),
    .in_valid  (eq_out_valid & live),
    .in_z_i    (eq_out_z_i),
    .in_z_q    (eq_out_z_q),
    .out_valid (demap_valid),
    .out_llr   (demap_llr)
  );

  eq_band_ctrl #(
    .NUM_TAPS (NUM_TAPS)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (band_rst_n),
    .test_enable    (test_enable),
    .cfg_valid      (cfg_valid_q),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .acq_valid      (acq_valid_q),
    .acq_cmd        (acq_cmd_q),
    .smp_valid      (smp_valid_q),
    .capture_start  (capture_start),
    .replay_start   (replay_start),
    .replay_passes  (replay_passes),
    .replay_restart (replay_restart),
    .short_trials   (short_trials),
    .live           (live),
    .capture_done   (capture_done),
    .capture_loss   (capture_loss),
    .replay_done    (replay_done),
    .restart        (restart),
    .load_taps      (load_taps),
    .taps           (taps),
    .qam16          (qam16),
    .dd_mode        (dd_mode),
    .step_hold      (step_hold),
    .quadrant       (quadrant),
    .eq_valid       (eq_stat_valid),
    .eq_cost        (eq_stat_cost),
    .eq_error_power (eq_out_error_power),
    .eq_cost_term   (eq_out_cost_term),
    .msg_valid      (msg_valid),
    .msg_kind       (msg_kind),
    .msg_data       (msg_data)
  );

  // output boundary
  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      sts_valid <= 1'b0;
      sts_kind <= '0;
      sts_data <= '0;
      bist_fail <= '0;
    end else begin
      llr_valid <= demap_valid;
      llr_data <= demap_llr;
      sts_valid <= msg_valid;
      sts_kind <= msg_kind;
      sts_data <= msg_data;
      bist_fail <= ram_fail;
    end
  end

  // Assertions count from the first reset on: before it the state is what
  // power-up left. At the top a band's reset comes down the spine, whose
  // stages start from any value, so a reset counts only once it has held
  // for 16 cycles, longer than the spine and the band's own stage are deep.
  // Only assertions read these registers.
  logic [4:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (band_rst_n) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles[4]) begin
      reset_seen <= 1'b1;
    end
  end

  // An update lands on the taps 14 cycles after its token enters the delay
  // line, so a restart needs that many quiet cycles before it. The look-back
  // is longer than the simulator likes, but it runs only in assertions.
  assert property (@(posedge clk) disable iff (band_rst_n !== 1'b1 || !reset_seen) !(restart && eq_in_valid));

  /* verilator lint_off TICKCOUNT */
  for (genvar d = 1; d < 15; d++) begin : g_drained
    assert property (@(posedge clk) disable iff (band_rst_n !== 1'b1 || !reset_seen) !(restart && $past(eq_in_valid, d)));
  end
  /* verilator lint_on TICKCOUNT */

endmodule
