// Simulation model of the 256x64 SRAM macro with plain writes and an optional
// stuck-at-one bit. The plusarg +sram_fault=B.S puts the fault into SRAM S of
// band B, which we find from the instance path; a list such as 3.0,5.1 puts
// one into each SRAM named.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int FAULT_ADDR = 8'h5A;
  localparam int FAULT_BIT = 37;

  logic [63:0] mem [0:255];
  bit          faulty;

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            return path[j] - "0";
          end
        end
      end
    end
    return -1;
  endfunction

  // fault selection
  initial begin
    string fault;
    string path;
    int    band;
    int    sram;

    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      path = $sformatf("%m");
      band = digit_after(path, "u_band");
      sram = digit_after(path, "sram");
      for (int i = 0; i + 2 < fault.len(); i += 4) begin
        if (band == fault[i] - "0" && sram == fault[i + 2] - "0") begin
          faulty = 1'b1;
        end
      end
      if (faulty) begin
        $display("fakeram_256x64: stuck-at-one fault at word %0d bit %0d in %s", FAULT_ADDR, FAULT_BIT, path);
      end
    end
  end

  // write and registered read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (faulty && addr_in == FAULT_ADDR[7:0]) begin
        rd_out <= mem[addr_in] | (64'd1 << FAULT_BIT);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
