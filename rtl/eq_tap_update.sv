// Delayed-LMS tap update. Every token's delay-line vector is copied down a register chain beside
// the datapath, so the conjugated sample of each tap is the one that its FIR pass multiplied. The
// de-rotated error is registered once beside every tap, the products take two stages with the
// sample split into a signed high and an unsigned low nibble, and the tap register adds the step
// with saturation on a gated clock.
module eq_tap_update
  import eq_pkg::*;
#(
  parameter int NUM_TAPS = NUM_TAPS_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       restart,
  input  logic [NUM_TAPS*32-1:0]     load_taps,
  input  logic [NUM_TAPS*16-1:0]     line,
  input  logic                       line_update,
  input  logic signed [ERR_W-1:0]    u_i,
  input  logic signed [ERR_W-1:0]    u_q,
  output logic [NUM_TAPS*32-1:0]     taps
);

  // Stage of the broadcast register, counted from the delay-line register
  localparam int BROADCAST = 11;

  function automatic logic signed [TAP_W-1:0] sat_16(logic signed [TAP_W:0] value);
    if (value > 32767)
      return 16'sh7fff;
    else if (value < -32768)
      return 16'sh8000;
    else
      return value[TAP_W-1:0];
  endfunction

  // token vectors and update flags
  logic [NUM_TAPS*16-1:0] vector [BROADCAST];
  logic [BROADCAST+2:1] update_pipe;

  always_ff @(posedge clk) begin
    vector[0] <= line;
    for (int i = 1; i < BROADCAST; i++)
      vector[i] <= vector[i-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_pipe <= '0;
    else
      update_pipe <= {update_pipe[BROADCAST+1:1], line_update};
  end

  logic tap_enable;
  logic tap_clk;

  assign tap_enable = update_pipe[BROADCAST+2] | restart | !rst_n;

  eq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    logic signed [7:0] x_i;
    logic signed [7:0] x_q;
    logic signed [ERR_W-1:0] error_i;
    logic signed [ERR_W-1:0] error_q;
    logic signed [15:0] ii_high;
    logic signed [15:0] ii_low;
    logic signed [15:0] qq_high;
    logic signed [15:0] qq_low;
    logic signed [15:0] qi_high;
    logic signed [15:0] qi_low;
    logic signed [15:0] iq_high;
    logic signed [15:0] iq_low;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;
    logic signed [13:0] step_i;
    logic signed [13:0] step_q;
    logic signed [TAP_W-1:0] tap_i;
    logic signed [TAP_W-1:0] tap_q;

    assign x_i = vector[BROADCAST-1][16*k +: 8];
    assign x_q = vector[BROADCAST-1][16*k+8 +: 8];

    // broadcast
    always_ff @(posedge clk) begin
      error_i <= u_i;
      error_q <= u_q;
    end

    // update product stage 1: nibble products of u * conj(x)
    always_ff @(posedge clk) begin
      ii_high <= error_i * $signed(x_i[7:4]);
      ii_low <= error_i * $signed({1'b0, x_i[3:0]});
      qq_high <= error_q * $signed(x_q[7:4]);
      qq_low <= error_q * $signed({1'b0, x_q[3:0]});
      qi_high <= error_q * $signed(x_i[7:4]);
      qi_low <= error_q * $signed({1'b0, x_i[3:0]});
      iq_high <= error_i * $signed(x_q[7:4]);
      iq_low <= error_i * $signed({1'b0, x_q[3:0]});
    end

    // update product stage 2: sum and rounding shift
    always_comb begin
      product_i = (21'(ii_high) <<< 4) + 21'(ii_low) + (21'(qq_high) <<< 4) + 21'(qq_low);
      product_q = (21'(qi_high) <<< 4) + 21'(qi_low) - (21'(iq_high) <<< 4) - 21'(iq_low);
    end

    always_ff @(posedge clk) begin
      step_i <= 14'((product_i + 21'sd64) >>> SHIFT_UPDATE);
      step_q <= 14'((product_q + 21'sd64) >>> SHIFT_UPDATE);
    end

    // accumulate with saturation
    always_ff @(posedge tap_clk) begin
      if (!rst_n) begin
        tap_i <= '0;
        tap_q <= '0;
      end else if (restart) begin
        tap_i <= load_taps[32*k +: 16];
        tap_q <= load_taps[32*k+16 +: 16];
      end else if (update_pipe[BROADCAST+2]) begin
        tap_i <= sat_16(17'(tap_i) - 17'(step_i));
        tap_q <= sat_16(17'(tap_q) - 17'(step_q));
      end
    end

    assign taps[32*k +: 16] = tap_i;
    assign taps[32*k+16 +: 16] = tap_q;
  end

endmodule
