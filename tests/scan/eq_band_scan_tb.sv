module eq_band_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [23:0] llr_data;
  logic        llr_valid;
  logic        sts_valid;
  logic [2:0]  sts_kind;
  logic [31:0] sts_data;
  logic [1:0]  bist_fail;

  scan_flush #(.CHAINS(8)) u_flush (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  eq_band dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_data   (32'd0),
    .smp_valid  (1'b0),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .cfg_valid  (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .acq_valid  (1'b0),
    .acq_cmd    (3'd0),
    .sts_valid  (sts_valid),
    .sts_kind   (sts_kind),
    .sts_data   (sts_data),
    .bist_en    (1'b0),
    .bist_valid (1'b0),
    .bist_we    (1'b0),
    .bist_data  (1'b0),
    .bist_addr  (8'd0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
