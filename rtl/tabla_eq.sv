// Equalizer top with its control at the west end and a spine stage per band
module tabla_eq
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [31:0] smp_b0_data,
  input  logic        smp_b0_valid,
  output logic [23:0] llr_b0_data,
  output logic        llr_b0_valid,
  input  logic [31:0] smp_b1_data,
  input  logic        smp_b1_valid,
  output logic [23:0] llr_b1_data,
  output logic        llr_b1_valid,
  input  logic [31:0] smp_b2_data,
  input  logic        smp_b2_valid,
  output logic [23:0] llr_b2_data,
  output logic        llr_b2_valid,
  input  logic [31:0] smp_b3_data,
  input  logic        smp_b3_valid,
  output logic [23:0] llr_b3_data,
  output logic        llr_b3_valid,
  input  logic [31:0] smp_b4_data,
  input  logic        smp_b4_valid,
  output logic [23:0] llr_b4_data,
  output logic        llr_b4_valid,
  input  logic [31:0] smp_b5_data,
  input  logic        smp_b5_valid,
  output logic [23:0] llr_b5_data,
  output logic        llr_b5_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic                              test_enable;
  logic                              core_rst_n;
  logic                              drained_rst_n;
  logic                              port_rst_n;

  logic                              port_req;
  logic                              port_we;
  logic [11:0]                       port_addr;
  logic [31:0]                       port_wdata;
  logic                              core_ack;
  logic                              core_busy;
  logic [31:0]                       core_rdata;

  logic                              acq_start;
  logic                              lock_thresh_we;
  logic                              unlock_thresh_we;
  logic                              bist_start;
  logic [31:0]                       write_data;

  logic [NUM_BANDS-1:0]              acquiring;
  logic [NUM_BANDS-1:0]              acquired;
  logic [NUM_BANDS-1:0]              band_start;
  logic [NUM_BANDS-1:0]              loss_set;
  logic [NUM_BANDS-1:0]              locked;
  logic [NUM_BANDS-1:0]              dd;
  logic [NUM_BANDS-1:0]              loss;
  logic [31:0]                       lock_thresh;
  logic [31:0]                       unlock_thresh;
  logic [NUM_BANDS-1:0][31:0]        mse;

  logic                              bist_busy;
  logic                              bist_done;
  logic [11:0]                       bist_result;
  logic                              tap_bist_req;
  logic                              tap_bist_ack;

  logic                              bridge_valid;
  logic [2:0]                        bridge_band;
  logic                              bridge_write;
  logic [7:0]                        bridge_addr;
  logic [31:0]                       bridge_data;
  logic                              bridge_grant;
  logic                              lock_valid;
  logic [2:0]                        lock_band;
  logic [2:0]                        lock_cmd;
  logic                              lock_grant;
  logic                              seq_valid;
  logic [2:0]                        seq_band;
  logic [2:0]                        seq_cmd;
  logic                              seq_grant;

  // Eastbound spine. Index 0 is the west end and index b + 1 leaves stage b.
  // The east end has no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANDS:0]                spine_rst_n;
  logic [NUM_BANDS:0]                east_valid;
  logic [NUM_BANDS:0]                east_type;
  logic [NUM_BANDS:0][2:0]           east_band;
  logic [NUM_BANDS:0]                east_write;
  logic [NUM_BANDS:0][7:0]           east_addr;
  logic [NUM_BANDS:0][31:0]          east_data;
  logic [NUM_BANDS:0]                bist_en;
  logic [NUM_BANDS:0]                bist_valid;
  logic [NUM_BANDS:0]                bist_we;
  logic [NUM_BANDS:0]                bist_pattern;
  logic [NUM_BANDS:0]                bist_clear;
  logic [NUM_BANDS:0][7:0]           bist_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  // Westbound spine. Index b leaves stage b and index NUM_BANDS enters the
  // east end.
  logic [NUM_BANDS:0]                west_valid;
  logic [NUM_BANDS:0][2:0]           west_band;
  logic [NUM_BANDS:0][2:0]           west_kind;
  logic [NUM_BANDS:0][31:0]          west_data;
  logic [NUM_BANDS:0][11:0]          west_fail;

  // band pins
  logic [NUM_BANDS-1:0]              cfg_valid;
  logic [NUM_BANDS-1:0]              acq_valid;
  logic [NUM_BANDS-1:0]              sts_valid;
  logic [NUM_BANDS-1:0][2:0]         sts_kind;
  logic [NUM_BANDS-1:0][31:0]        sts_data;
  logic [NUM_BANDS-1:0][1:0]         bist_fail;

  // Scan chains are stitched after synthesis, so in the RTL the chain ends
  // stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANDS-1:0][7:0]         band_scan_out;
  logic [8:0]                        scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  assign test_enable = test_mode | scan_en;

  // resets
  eq_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  eq_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (port_rst_n)
  );

  eq_reset_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .drained_rst_n (drained_rst_n)
  );

  // register port and bridge
  eq_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (port_rst_n),
    .test_enable (test_enable),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .port_req    (port_req),
    .port_we     (port_we),
    .port_addr   (port_addr),
    .port_wdata  (port_wdata),
    .core_ack    (core_ack),
    .core_busy   (core_busy),
    .core_rdata  (core_rdata)
  );

  eq_reg_bridge u_bridge (
    .clk              (clk),
    .rst_n            (drained_rst_n),
    .test_enable      (test_enable),
    .port_req         (port_req),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .core_ack         (core_ack),
    .core_busy        (core_busy),
    .core_rdata       (core_rdata),
    .acq_start        (acq_start),
    .lock_thresh_we   (lock_thresh_we),
    .unlock_thresh_we (unlock_thresh_we),
    .bist_start       (bist_start),
    .write_data       (write_data),
    .acquiring        (acquiring),
    .acquired         (acquired),
    .loss             (loss),
    .locked           (locked),
    .dd               (dd),
    .lock_thresh      (lock_thresh),
    .unlock_thresh    (unlock_thresh),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_result),
    .mse              (mse),
    .spine_valid      (bridge_valid),
    .spine_band       (bridge_band),
    .spine_write      (bridge_write),
    .spine_addr       (bridge_addr),
    .spine_data       (bridge_data),
    .spine_grant      (bridge_grant),
    .west_valid       (west_valid[0]),
    .west_band        (west_band[0]),
    .west_kind        (west_kind[0]),
    .west_data        (west_data[0])
  );

  // acquisition, lock and BIST
  eq_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (drained_rst_n),
    .start               (acq_start),
    .start_bands         (write_data[NUM_BANDS-1:0]),
    .start_one_at_a_time (write_data[8]),
    .west_valid          (west_valid[0]),
    .west_band           (west_band[0]),
    .west_kind           (west_kind[0]),
    .west_data           (west_data[0][3:0]),
    .spine_valid         (seq_valid),
    .spine_band          (seq_band),
    .spine_cmd           (seq_cmd),
    .spine_grant         (seq_grant),
    .acquiring           (acquiring),
    .acquired            (acquired),
    .band_start          (band_start),
    .loss_set            (loss_set)
  );

  eq_lock u_lock (
    .clk              (clk),
    .rst_n            (drained_rst_n),
    .test_enable      (test_enable),
    .lock_thresh_we   (lock_thresh_we),
    .unlock_thresh_we (unlock_thresh_we),
    .write_data       (write_data),
    .west_valid       (west_valid[0]),
    .west_band        (west_band[0]),
    .west_kind        (west_kind[0]),
    .west_data        (west_data[0]),
    .acquiring        (acquiring),
    .band_start       (band_start),
    .loss_set         (loss_set),
    .locked           (locked),
    .dd               (dd),
    .loss             (loss),
    .lock_thresh      (lock_thresh),
    .unlock_thresh    (unlock_thresh),
    .mse              (mse),
    .spine_valid      (lock_valid),
    .spine_band       (lock_band),
    .spine_cmd        (lock_cmd),
    .spine_grant      (lock_grant)
  );

  eq_bist u_bist (
    .clk          (clk),
    .rst_n        (drained_rst_n),
    .start        (bist_start),
    .tap_req      (tap_bist_req),
    .tap_ack      (tap_bist_ack),
    .west_fail    (west_fail[0]),
    .bist_en      (bist_en[0]),
    .bist_valid   (bist_valid[0]),
    .bist_we      (bist_we[0]),
    .bist_pattern (bist_pattern[0]),
    .bist_clear   (bist_clear[0]),
    .bist_addr    (bist_addr[0]),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_result)
  );

  eq_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_req    (tap_bist_req),
    .bist_ack    (tap_bist_ack),
    .bist_status ({bist_result, bist_done, bist_busy})
  );

  // west end of the spine
  eq_spine_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (drained_rst_n),
    .test_enable  (test_enable),
    .bridge_valid (bridge_valid),
    .bridge_band  (bridge_band),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_data  (bridge_data),
    .bridge_grant (bridge_grant),
    .lock_valid   (lock_valid),
    .lock_band    (lock_band),
    .lock_cmd     (lock_cmd),
    .lock_grant   (lock_grant),
    .seq_valid    (seq_valid),
    .seq_band     (seq_band),
    .seq_cmd      (seq_cmd),
    .seq_grant    (seq_grant),
    .east_valid   (east_valid[0]),
    .east_type    (east_type[0]),
    .east_band    (east_band[0]),
    .east_write   (east_write[0]),
    .east_addr    (east_addr[0]),
    .east_data    (east_data[0])
  );

  assign spine_rst_n[0] = core_rst_n;

  // east end of the spine
  assign west_valid[NUM_BANDS] = 1'b0;
  assign west_band[NUM_BANDS] = '0;
  assign west_kind[NUM_BANDS] = '0;
  assign west_data[NUM_BANDS] = '0;
  assign west_fail[NUM_BANDS] = '0;

  // spine stages
  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_spine
    eq_spine_stage #(
      .BAND (b)
    ) u_stage (
      .clk              (clk),
      .test_enable      (test_enable),
      .rst_in_n         (spine_rst_n[b]),
      .rst_out_n        (spine_rst_n[b+1]),
      .east_in_valid    (east_valid[b]),
      .east_in_type     (east_type[b]),
      .east_in_band     (east_band[b]),
      .east_in_write    (east_write[b]),
      .east_in_addr     (east_addr[b]),
      .east_in_data     (east_data[b]),
      .bist_in_en       (bist_en[b]),
      .bist_in_valid    (bist_valid[b]),
      .bist_in_we       (bist_we[b]),
      .bist_in_pattern  (bist_pattern[b]),
      .bist_in_clear    (bist_clear[b]),
      .bist_in_addr     (bist_addr[b]),
      .east_out_valid   (east_valid[b+1]),
      .east_out_type    (east_type[b+1]),
      .east_out_band    (east_band[b+1]),
      .east_out_write   (east_write[b+1]),
      .east_out_addr    (east_addr[b+1]),
      .east_out_data    (east_data[b+1]),
      .bist_out_en      (bist_en[b+1]),
      .bist_out_valid   (bist_valid[b+1]),
      .bist_out_we      (bist_we[b+1]),
      .bist_out_pattern (bist_pattern[b+1]),
      .bist_out_clear   (bist_clear[b+1]),
      .bist_out_addr    (bist_addr[b+1]),
      .cfg_valid        (cfg_valid[b]),
      .acq_valid        (acq_valid[b]),
      .sts_valid        (sts_valid[b]),
      .sts_kind         (sts_kind[b]),
      .sts_data         (sts_data[b]),
      .bist_fail        (bist_fail[b]),
      .west_in_valid    (west_valid[b+1]),
      .west_in_band     (west_band[b+1]),
      .west_in_kind     (west_kind[b+1]),
      .west_in_data     (west_data[b+1]),
      .west_in_fail     (west_fail[b+1]),
      .west_out_valid   (west_valid[b]),
      .west_out_band    (west_band[b]),
      .west_out_kind    (west_kind[b]),
      .west_out_data    (west_data[b]),
      .west_out_fail    (west_fail[b])
    );
  end

  // band partitions, west to east
  eq_band u_band0 (
    .clk        (clk),
    .rst_n      (spine_rst_n[1]),
    .smp_data   (smp_b0_data),
    .smp_valid  (smp_b0_valid),
    .llr_data   (llr_b0_data),
    .llr_valid  (llr_b0_valid),
    .cfg_valid  (cfg_valid[0]),
    .cfg_we     (east_write[1]),
    .cfg_addr   (east_addr[1]),
    .cfg_wdata  (east_data[1]),
    .acq_valid  (acq_valid[0]),
    .acq_cmd    (east_data[1][2:0]),
    .sts_valid  (sts_valid[0]),
    .sts_kind   (sts_kind[0]),
    .sts_data   (sts_data[0]),
    .bist_en    (bist_en[1]),
    .bist_valid (bist_valid[1]),
    .bist_we    (bist_we[1]),
    .bist_data  (bist_pattern[1]),
    .bist_addr  (bist_addr[1]),
    .bist_clear (bist_clear[1]),
    .bist_fail  (bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (band_scan_out[0])
  );

  eq_band u_band1 (
    .clk        (clk),
    .rst_n      (spine_rst_n[2]),
    .smp_data   (smp_b1_data),
    .smp_valid  (smp_b1_valid),
    .llr_data   (llr_b1_data),
    .llr_valid  (llr_b1_valid),
    .cfg_valid  (cfg_valid[1]),
    .cfg_we     (east_write[2]),
    .cfg_addr   (east_addr[2]),
    .cfg_wdata  (east_data[2]),
    .acq_valid  (acq_valid[1]),
    .acq_cmd    (east_data[2][2:0]),
    .sts_valid  (sts_valid[1]),
    .sts_kind   (sts_kind[1]),
    .sts_data   (sts_data[1]),
    .bist_en    (bist_en[2]),
    .bist_valid (bist_valid[2]),
    .bist_we    (bist_we[2]),
    .bist_data  (bist_pattern[2]),
    .bist_addr  (bist_addr[2]),
    .bist_clear (bist_clear[2]),
    .bist_fail  (bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (band_scan_out[1])
  );

  eq_band u_band2 (
    .clk        (clk),
    .rst_n      (spine_rst_n[3]),
    .smp_data   (smp_b2_data),
    .smp_valid  (smp_b2_valid),
    .llr_data   (llr_b2_data),
    .llr_valid  (llr_b2_valid),
    .cfg_valid  (cfg_valid[2]),
    .cfg_we     (east_write[3]),
    .cfg_addr   (east_addr[3]),
    .cfg_wdata  (east_data[3]),
    .acq_valid  (acq_valid[2]),
    .acq_cmd    (east_data[3][2:0]),
    .sts_valid  (sts_valid[2]),
    .sts_kind   (sts_kind[2]),
    .sts_data   (sts_data[2]),
    .bist_en    (bist_en[3]),
    .bist_valid (bist_valid[3]),
    .bist_we    (bist_we[3]),
    .bist_data  (bist_pattern[3]),
    .bist_addr  (bist_addr[3]),
    .bist_clear (bist_clear[3]),
    .bist_fail  (bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (band_scan_out[2])
  );

  eq_band u_band3 (
    .clk        (clk),
    .rst_n      (spine_rst_n[4]),
    .smp_data   (smp_b3_data),
    .smp_valid  (smp_b3_valid),
    .llr_data   (llr_b3_data),
    .llr_valid  (llr_b3_valid),
    .cfg_valid  (cfg_valid[3]),
    .cfg_we     (east_write[4]),
    .cfg_addr   (east_addr[4]),
    .cfg_wdata  (east_data[4]),
    .acq_valid  (acq_valid[3]),
    .acq_cmd    (east_data[4][2:0]),
    .sts_valid  (sts_valid[3]),
    .sts_kind   (sts_kind[3]),
    .sts_data   (sts_data[3]),
    .bist_en    (bist_en[4]),
    .bist_valid (bist_valid[4]),
    .bist_we    (bist_we[4]),
    .bist_data  (bist_pattern[4]),
    .bist_addr  (bist_addr[4]),
    .bist_clear (bist_clear[4]),
    .bist_fail  (bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (band_scan_out[3])
  );

  eq_band u_band4 (
    .clk        (clk),
    .rst_n      (spine_rst_n[5]),
    .smp_data   (smp_b4_data),
    .smp_valid  (smp_b4_valid),
    .llr_data   (llr_b4_data),
    .llr_valid  (llr_b4_valid),
    .cfg_valid  (cfg_valid[4]),
    .cfg_we     (east_write[5]),
    .cfg_addr   (east_addr[5]),
    .cfg_wdata  (east_data[5]),
    .acq_valid  (acq_valid[4]),
    .acq_cmd    (east_data[5][2:0]),
    .sts_valid  (sts_valid[4]),
    .sts_kind   (sts_kind[4]),
    .sts_data   (sts_data[4]),
    .bist_en    (bist_en[5]),
    .bist_valid (bist_valid[5]),
    .bist_we    (bist_we[5]),
    .bist_data  (bist_pattern[5]),
    .bist_addr  (bist_addr[5]),
    .bist_clear (bist_clear[5]),
    .bist_fail  (bist_fail[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (band_scan_out[4])
  );

  eq_band u_band5 (
    .clk        (clk),
    .rst_n      (spine_rst_n[6]),
    .smp_data   (smp_b5_data),
    .smp_valid  (smp_b5_valid),
    .llr_data   (llr_b5_data),
    .llr_valid  (llr_b5_valid),
    .cfg_valid  (cfg_valid[5]),
    .cfg_we     (east_write[6]),
    .cfg_addr   (east_addr[6]),
    .cfg_wdata  (east_data[6]),
    .acq_valid  (acq_valid[5]),
    .acq_cmd    (east_data[6][2:0]),
    .sts_valid  (sts_valid[5]),
    .sts_kind   (sts_kind[5]),
    .sts_data   (sts_data[5]),
    .bist_en    (bist_en[6]),
    .bist_valid (bist_valid[6]),
    .bist_we    (bist_we[6]),
    .bist_data  (bist_pattern[6]),
    .bist_addr  (bist_addr[6]),
    .bist_clear (bist_clear[6]),
    .bist_fail  (bist_fail[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (band_scan_out[5])
  );

endmodule
