module xprop_tb;

  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime REG_CLK_PERIOD = 4ns;
  localparam realtime TCK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        tck;
  logic        tms;
  logic        trst_n;
  logic        tdo;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;
  logic [5:0]  llr_valid;
  logic [23:0] llr_b0_data;
  logic [23:0] llr_b1_data;
  logic [23:0] llr_b2_data;
  logic [23:0] llr_b3_data;
  logic [23:0] llr_b4_data;
  logic [23:0] llr_b5_data;

  string       names [10];
  int unsigned unknown [10];

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  tabla_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .tck          (tck),
    .tms          (tms),
    .tdi          (1'b0),
    .trst_n       (trst_n),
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
    .llr_b0_valid (llr_valid[0]),
    .smp_b1_data  (32'd0),
    .smp_b1_valid (1'b0),
    .llr_b1_data  (llr_b1_data),
    .llr_b1_valid (llr_valid[1]),
    .smp_b2_data  (32'd0),
    .smp_b2_valid (1'b0),
    .llr_b2_data  (llr_b2_data),
    .llr_b2_valid (llr_valid[2]),
    .smp_b3_data  (32'd0),
    .smp_b3_valid (1'b0),
    .llr_b3_data  (llr_b3_data),
    .llr_b3_valid (llr_valid[3]),
    .smp_b4_data  (32'd0),
    .smp_b4_valid (1'b0),
    .llr_b4_data  (llr_b4_data),
    .llr_b4_valid (llr_valid[4]),
    .smp_b5_data  (32'd0),
    .smp_b5_valid (1'b0),
    .llr_b5_data  (llr_b5_data),
    .llr_b5_valid (llr_valid[5]),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // control outputs, and the BIST request and busy flag that no port shows
  function automatic logic [9:0] controls();
    return {dut.bist_busy, dut.tap_bist_req, llr_valid, reg_ack, tdo};
  endfunction

  task automatic sample(string when);
    logic [9:0] value;
    value = controls();
    for (int index = 0; index < 10; index++) begin
      if ($isunknown(value[index])) begin
        if (unknown[index] == 0) begin
          $display("xprop: %s unknown %s", names[index], when);
        end
        unknown[index]++;
      end
    end
  endtask

  initial begin
    int unsigned failed;
    int          tck_stopped;

    for (int band = 0; band < 6; band++) begin
      names[band + 2] = $sformatf("llr_b%0d_valid", band);
    end
    names[0] = "tdo";
    names[1] = "reg_ack";
    names[8] = "BIST request";
    names[9] = "BIST busy";

    // All three resets from time zero, with tck stopped. The first value tck
    // takes is an edge from X, which would clock one edge's registers out of
    // X, so each run stops tck at one level: low for the rising-edge
    // registers, high for the falling-edge tdo.
    if (!$value$plusargs("tck_stopped=%d", tck_stopped)) begin
      $fatal(1, "xprop: no +tck_stopped=0|1");
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tck = tck_stopped[0];
    tms = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    trst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample($sformatf("%0d cycles after reset", cycle));
    end

    // The TAP then runs in Test-Logic-Reset.
    for (int cycle = 0; cycle < 16; cycle++) begin
      #(TCK_PERIOD / 2) tck = ~tck;
      sample($sformatf("after tck edge %0d", cycle));
    end

    $display("xprop: tck stopped at %0d, controls %b after %0d cycles, at %0t", tck_stopped, controls(),
             RUN_CYCLES, $realtime);
    failed = 0;
    for (int index = 0; index < 10; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $error("xprop: %s unknown in %0d samples", names[index], unknown[index]);
      end
    end
    $display("xprop: %0d passed, %0d failed", 10 - failed, failed);
    $finish;
  end

endmodule
