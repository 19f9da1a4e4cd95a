// Holds the top's core logic in reset until the spine and the bands have drained
module eq_reset_drain
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic drained_rst_n
);

  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      drained_rst_n <= 1'b0;
    end else if (!drained_rst_n) begin
      count <= count + 5'd1;
      drained_rst_n <= count == 5'(CORE_DRAIN_CYCLES - 1);
    end
  end

endmodule
