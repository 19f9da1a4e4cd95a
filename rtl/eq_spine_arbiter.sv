// Chooses one eastbound message per cycle and registers it at the west end of
// the spine. The bridge goes first, then the lock unit, then the sequencer.
// None can starve, because the bridge sends one message per register access
// and the lock unit one per window sum of a band.
module eq_spine_arbiter
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        bridge_valid,
  input  logic [2:0]  bridge_band,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_addr,
  input  logic [31:0] bridge_data,
  output logic        bridge_grant,

  input  logic        lock_valid,
  input  logic [2:0]  lock_band,
  input  logic [2:0]  lock_cmd,
  output logic        lock_grant,

  input  logic        seq_valid,
  input  logic [2:0]  seq_band,
  input  logic [2:0]  seq_cmd,
  output logic        seq_grant,

  output logic        east_valid,
  output logic        east_type,
  output logic [2:0]  east_band,
  output logic        east_write,
  output logic [7:0]  east_addr,
  output logic [31:0] east_data
);

  logic east_clk;

  assign bridge_grant = bridge_valid;
  assign lock_grant = lock_valid && !bridge_valid;
  assign seq_grant = seq_valid && !bridge_valid && !lock_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= bridge_valid || lock_valid || seq_valid;
    end
  end

  eq_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (bridge_valid | lock_valid | seq_valid),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (bridge_grant) begin
      east_type <= 1'b0;
      east_band <= bridge_band;
      east_write <= bridge_write;
      east_addr <= bridge_addr;
      east_data <= bridge_data;
    end else if (lock_grant) begin
      east_type <= 1'b1;
      east_band <= lock_band;
      east_write <= 1'b0;
      east_addr <= '0;
      east_data <= {29'd0, lock_cmd};
    end else if (seq_grant) begin
      east_type <= 1'b1;
      east_band <= seq_band;
      east_write <= 1'b0;
      east_addr <= '0;
      east_data <= {29'd0, seq_cmd};
    end
  end

endmodule
