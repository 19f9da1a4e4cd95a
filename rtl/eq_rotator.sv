// Carrier rotation of the FIR output and de-rotation of the error. Each multiply takes two
// stages: the coefficient is split into a signed high and an unsigned low half, the first stage
// registers the half products and the second adds, rounds and saturates. The coefficient that a
// token's rotation used rides along with it to the de-rotation.
module eq_rotator
  import eq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       y_valid,
  input  logic                       y_cost,
  input  logic signed [Y_W-1:0]      y_i,
  input  logic signed [Y_W-1:0]      y_q,
  input  logic signed [COEF_W-1:0]   coef_c,
  input  logic signed [COEF_W-1:0]   coef_s,
  output logic                       z_valid,
  output logic                       z_cost,
  output logic signed [Y_W-1:0]      z_i,
  output logic signed [Y_W-1:0]      z_q,
  input  logic signed [ERR_W-1:0]    e_i,
  input  logic signed [ERR_W-1:0]    e_q,
  output logic signed [ERR_W-1:0]    u_i,
  output logic signed [ERR_W-1:0]    u_q
);

  function automatic logic signed [5:0] low_half(logic [4:0] bits);
    return $signed({1'b0, bits});
  endfunction

  // token flags
  logic [1:0] valid_pipe;
  logic [1:0] cost_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      cost_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], y_valid};
      cost_pipe <= {cost_pipe[0], y_cost};
    end
  end

  assign z_valid = valid_pipe[1];
  assign z_cost = cost_pipe[1];

  // rotation stage 1: half products
  logic signed [14:0] yi_ch;
  logic signed [14:0] yi_cl;
  logic signed [14:0] yq_sh;
  logic signed [14:0] yq_sl;
  logic signed [14:0] yq_ch;
  logic signed [14:0] yq_cl;
  logic signed [14:0] yi_sh;
  logic signed [14:0] yi_sl;

  always_ff @(posedge clk) begin
    yi_ch <= y_i * $signed(coef_c[9:5]);
    yi_cl <= y_i * low_half(coef_c[4:0]);
    yq_sh <= y_q * $signed(coef_s[9:5]);
    yq_sl <= y_q * low_half(coef_s[4:0]);
    yq_ch <= y_q * $signed(coef_c[9:5]);
    yq_cl <= y_q * low_half(coef_c[4:0]);
    yi_sh <= y_i * $signed(coef_s[9:5]);
    yi_sl <= y_i * low_half(coef_s[4:0]);
  end

  // rotation stage 2: sum, round, saturate
  // The rounding shift drops the low byte
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] rotated_i;
  logic signed [21:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    rotated_i = (22'(yi_ch) <<< 5) + 22'(yi_cl) + (22'(yq_sh) <<< 5) + 22'(yq_sl) + 22'sd128;
    rotated_q = (22'(yq_ch) <<< 5) + 22'(yq_cl) - (22'(yi_sh) <<< 5) - 22'(yi_sl) + 22'sd128;
  end

  function automatic logic signed [Y_W-1:0] sat_z(logic signed [13:0] scaled);
    if (scaled > 511)
      return 10'sd511;
    else if (scaled < -512)
      return -10'sd512;
    else
      return scaled[Y_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    z_i <= sat_z(rotated_i[21:8]);
    z_q <= sat_z(rotated_q[21:8]);
  end

  // Coefficient of each token, from its rotation (t+4) to its error (t+8)
  logic signed [COEF_W-1:0] carried_c [4];
  logic signed [COEF_W-1:0] carried_s [4];
  logic signed [COEF_W-1:0] error_c;
  logic signed [COEF_W-1:0] error_s;

  always_ff @(posedge clk) begin
    carried_c[0] <= coef_c;
    carried_s[0] <= coef_s;
    for (int i = 1; i < 4; i++) begin
      carried_c[i] <= carried_c[i-1];
      carried_s[i] <= carried_s[i-1];
    end
    error_c <= carried_c[3];
    error_s <= carried_s[3];
  end

  // de-rotation stage 1: half products
  logic signed [16:0] ei_ch;
  logic signed [16:0] ei_cl;
  logic signed [16:0] eq_sh;
  logic signed [16:0] eq_sl;
  logic signed [16:0] eq_ch;
  logic signed [16:0] eq_cl;
  logic signed [16:0] ei_sh;
  logic signed [16:0] ei_sl;

  always_ff @(posedge clk) begin
    ei_ch <= e_i * $signed(error_c[9:5]);
    ei_cl <= e_i * low_half(error_c[4:0]);
    eq_sh <= e_q * $signed(error_s[9:5]);
    eq_sl <= e_q * low_half(error_s[4:0]);
    eq_ch <= e_q * $signed(error_c[9:5]);
    eq_cl <= e_q * low_half(error_c[4:0]);
    ei_sh <= e_i * $signed(error_s[9:5]);
    ei_sl <= e_i * low_half(error_s[4:0]);
  end

  // de-rotation stage 2: sum, round, saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] derotated_i;
  logic signed [23:0] derotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    derotated_i = (24'(ei_ch) <<< 5) + 24'(ei_cl) - (24'(eq_sh) <<< 5) - 24'(eq_sl) + 24'sd128;
    derotated_q = (24'(eq_ch) <<< 5) + 24'(eq_cl) + (24'(ei_sh) <<< 5) + 24'(ei_sl) + 24'sd128;
  end

  function automatic logic signed [ERR_W-1:0] sat_u(logic signed [15:0] scaled);
    if (scaled > 2047)
      return 12'sd2047;
    else if (scaled < -2048)
      return -12'sd2048;
    else
      return scaled[ERR_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    u_i <= sat_u(derotated_i[23:8]);
    u_q <= sat_u(derotated_q[23:8]);
  end

endmodule
