// One acquisition SRAM with its BIST collar. While bist_en is high the collar
// drives the macro from the March operation, writing the all-zero or all-one
// pattern, or reading and comparing the word that returns in the next cycle
// with the pattern. A mismatch sets the sticky fail flag until bist_clear.
// The macro's clock runs only in cycles with an access, since the macro
// does nothing on an edge without its enable.
module eq_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_we,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic        read_pending;
  logic        check_pending;
  logic        check_pattern;
  logic        mismatch;
  logic        ram_clk;
  logic        rdata_clk;

  // collar input mux
  always_comb begin
    if (bist_en) begin
      ram_ce = bist_valid;
      ram_we = bist_we;
      ram_addr = bist_addr;
      ram_wdata = {64{bist_data}};
    end else begin
      ram_ce = access;
      ram_we = write;
      ram_addr = addr;
      ram_wdata = wdata;
    end
  end

  // macro clock, open for an access and in test mode
  eq_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      check_pending <= 1'b0;
      check_pattern <= 1'b0;
    end else begin
      read_pending <= ram_ce & !ram_we;
      check_pending <= bist_en & bist_valid & !bist_we;
      check_pattern <= bist_data;
    end
  end

  // read word, held until the next read
  eq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= ram_rdata;
    end
  end

  // pattern compare and sticky fail flag
  assign mismatch = check_pending & (ram_rdata != {64{check_pattern}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
