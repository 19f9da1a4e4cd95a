// Adaptive equalizer of one band: FIR, carrier rotation, slicer and error, tap update and the
// carrier loop. A token in the delay-line register in cycle t reaches the slicer register at t + 6,
// its error power and cost term come out at t + 8, and its update lands in the tap register at
// t + 14. Its rotation uses the coefficient register
// of cycle t + 3, and its phase step reaches that register at t + 12.
module eq_equalizer
  import eq_pkg::*;
#(
  parameter int NUM_TAPS = NUM_TAPS_DEFAULT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    in_valid,
  input  logic [31:0]             in_samples,
  input  logic                    in_adapt,
  input  logic                    in_cost,
  input  logic                    qam16,
  input  logic                    dd_mode,
  input  logic                    blind_in_two,
  input  logic                    blind_in_one,
  input  logic                    step_hold,
  input  logic                    restart,
  input  logic [NUM_TAPS*32-1:0]  load_taps,
  output logic [NUM_TAPS*32-1:0]  taps,
  output logic                    out_valid,
  output logic signed [9:0]       out_z_i,
  output logic signed [9:0]       out_z_q,
  output logic                    stat_valid,
  output logic                    stat_cost,
  output logic [19:0]             out_error_power,
  output logic [16:0]             out_cost_term
);

  logic [NUM_TAPS*16-1:0] line;
  logic line_update;
  logic y_valid;
  logic y_cost;
  logic signed [Y_W-1:0] y_i;
  logic signed [Y_W-1:0] y_q;
  logic signed [COEF_W-1:0] coef_c;
  logic signed [COEF_W-1:0] coef_s;
  logic z_valid;
  logic z_cost;
  logic signed [Y_W-1:0] z_i;
  logic signed [Y_W-1:0] z_q;
  logic signed [3:0] slice_level_i;
  logic signed [3:0] slice_level_q;
  logic pull_in;
  logic signed [ERR_W-1:0] e_i;
  logic signed [ERR_W-1:0] e_q;
  logic signed [ERR_W-1:0] u_i;
  logic signed [ERR_W-1:0] u_q;

  eq_fir #(
    .NUM_TAPS (NUM_TAPS)
  ) u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_samples  (in_samples),
    .in_adapt    (in_adapt),
    .in_cost     (in_cost),
    .restart     (restart),
    .taps        (taps),
    .line        (line),
    .line_update (line_update),
    .y_valid     (y_valid),
    .y_cost      (y_cost),
    .y_i         (y_i),
    .y_q         (y_q)
  );

  eq_rotator u_rotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .y_valid (y_valid),
    .y_cost  (y_cost),
    .y_i     (y_i),
    .y_q     (y_q),
    .coef_c  (coef_c),
    .coef_s  (coef_s),
    .z_valid (z_valid),
    .z_cost  (z_cost),
    .z_i     (z_i),
    .z_q     (z_q),
    .e_i     (e_i),
    .e_q     (e_q),
    .u_i     (u_i),
    .u_q     (u_q)
  );

  eq_error u_error (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .qam16         (qam16),
    .dd_mode       (dd_mode),
    .blind_in_two  (blind_in_two),
    .blind_in_one  (blind_in_one),
    .step_hold     (step_hold),
    .restart       (restart),
    .z_valid       (z_valid),
    .z_cost        (z_cost),
    .z_i           (z_i),
    .z_q           (z_q),
    .slice_valid   (out_valid),
    .slice_z_i     (out_z_i),
    .slice_z_q     (out_z_q),
    .slice_level_i (slice_level_i),
    .slice_level_q (slice_level_q),
    .pull_in       (pull_in),
    .stat_valid    (stat_valid),
    .stat_cost     (stat_cost),
    .error_power   (out_error_power),
    .cost_term     (out_cost_term),
    .e_i           (e_i),
    .e_q           (e_q)
  );

  eq_carrier u_carrier (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .qam16         (qam16),
    .pull_in       (pull_in),
    .slice_valid   (out_valid),
    .slice_z_i     (out_z_i),
    .slice_z_q     (out_z_q),
    .slice_level_i (slice_level_i),
    .slice_level_q (slice_level_q),
    .coef_c        (coef_c),
    .coef_s        (coef_s)
  );

  eq_tap_update #(
    .NUM_TAPS (NUM_TAPS)
  ) u_tap_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .restart     (restart),
    .load_taps   (load_taps),
    .line        (line),
    .line_update (line_update),
    .u_i         (u_i),
    .u_q         (u_q),
    .taps        (taps)
  );

  // Assertions count from the first reset on: before it the state is what
  // power-up left. At the top a band's reset comes down the spine, whose
  // stages start from any value, so a reset counts only once it has held
  // for 16 cycles, longer than the spine and the band's own stage are deep.
  // Only assertions read these registers.
  logic [4:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles[4]) begin
      reset_seen <= 1'b1;
    end
  end

  // Loop latencies. Each checks that a register moves only as many cycles after the token that
  // moves it as the loop allows, so a lone marker token fails it when a stage is added or removed.
  // verilator lint_off TICKCOUNT
  adaptation_loop : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    taps == $past(taps) || $past(restart) || $past(line_update, 14));

  carrier_loop : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    {coef_c, coef_s} == $past({coef_c, coef_s}) || $past(restart) || $past(y_valid, 9));
  // verilator lint_on TICKCOUNT

endmodule
