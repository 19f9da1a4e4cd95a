module tabla_eq_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        tdo;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [23:0] llr_b0_data;
  logic        llr_b0_valid;
  logic [23:0] llr_b1_data;
  logic        llr_b1_valid;
  logic [23:0] llr_b2_data;
  logic        llr_b2_valid;
  logic [23:0] llr_b3_data;
  logic        llr_b3_valid;
  logic [23:0] llr_b4_data;
  logic        llr_b4_valid;
  logic [23:0] llr_b5_data;
  logic        llr_b5_valid;

  // Both chain clocks shift at the same period.
  scan_flush #(.CHAINS(9)) u_flush (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  tabla_eq dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (1'b0),
    .tdo          (tdo),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .smp_b0_data  (32'd0),
    .smp_b0_valid (1'b0),
    .llr_b0_data  (llr_b0_data),
    .llr_b0_valid (llr_b0_valid),
    .smp_b1_data  (32'd0),
    .smp_b1_valid (1'b0),
    .llr_b1_data  (llr_b1_data),
    .llr_b1_valid (llr_b1_valid),
    .smp_b2_data  (32'd0),
    .smp_b2_valid (1'b0),
    .llr_b2_data  (llr_b2_data),
    .llr_b2_valid (llr_b2_valid),
    .smp_b3_data  (32'd0),
    .smp_b3_valid (1'b0),
    .llr_b3_data  (llr_b3_data),
    .llr_b3_valid (llr_b3_valid),
    .smp_b4_data  (32'd0),
    .smp_b4_valid (1'b0),
    .llr_b4_data  (llr_b4_data),
    .llr_b4_valid (llr_b4_valid),
    .smp_b5_data  (32'd0),
    .smp_b5_valid (1'b0),
    .llr_b5_data  (llr_b5_data),
    .llr_b5_valid (llr_b5_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
