// Carrier-phase loop from the slicer register to the rotator coefficient: phase detector in two
// stages, PI loop filter, NCO and a two-stage sine and cosine table. In pull-in the detector takes
// only the outermost points, chosen by magnitude, and decides them to the corner of their quadrant,
// which no phase error within a quarter turn can change. Only the low 16 bits of the filter output
// reach the phase, so we register just those and pick them among three parallel sums instead of
// adding after the integrator's saturation.
module eq_carrier
  import eq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       restart,
  input  logic                       qam16,
  input  logic                       pull_in,
  input  logic                       slice_valid,
  input  logic signed [Y_W-1:0]      slice_z_i,
  input  logic signed [Y_W-1:0]      slice_z_q,
  input  logic signed [3:0]          slice_level_i,
  input  logic signed [3:0]          slice_level_q,
  output logic signed [COEF_W-1:0]   coef_c,
  output logic signed [COEF_W-1:0]   coef_s
);

  localparam logic signed [INTEG_W-1:0] INTEG_MAX = {1'b0, {(INTEG_W-1){1'b1}}};
  localparam logic signed [INTEG_W-1:0] INTEG_MIN = {1'b1, {(INTEG_W-1){1'b0}}};

  // token flags
  logic detect_valid;
  logic filter_valid;
  logic nco_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      filter_valid <= 1'b0;
      nco_valid <= 1'b0;
    end else begin
      detect_valid <= slice_valid;
      filter_valid <= detect_valid;
      nco_valid <= filter_valid;
    end
  end

  // phase detector, decisions are 16 times their level
  logic signed [13:0] cross_q;
  logic signed [13:0] cross_i;
  logic signed [13:0] corner_cross_q;
  logic signed [13:0] corner_cross_i;
  logic [19:0] radius_square;
  logic signed [18:0] detector;

  // corner of the quadrant, which no rotation within a quarter turn changes
  logic signed [3:0] corner_level;
  logic signed [3:0] corner_level_i;
  logic signed [3:0] corner_level_q;

  always_comb begin
    corner_level = qam16 ? 4'sd6 : 4'sd7;
    corner_level_i = slice_z_i[Y_W-1] ? -corner_level : corner_level;
    corner_level_q = slice_z_q[Y_W-1] ? -corner_level : corner_level;
  end

  always_ff @(posedge clk) begin
    cross_q <= slice_z_q * slice_level_i;
    cross_i <= slice_z_i * slice_level_q;
    corner_cross_q <= slice_z_q * corner_level_i;
    corner_cross_i <= slice_z_i * corner_level_q;
    radius_square <= 20'(slice_z_i * slice_z_i) + 20'(slice_z_q * slice_z_q);
  end

  // The outer ring is taken against the running mean of the squared radius, so it holds at any
  // gain that blind acquisition leaves: twice the mean at 64-QAM, 1.375 times at 16-QAM.
  logic [19:0] radius_mean;
  logic [21:0] outer_threshold;
  logic outer;
  logic signed [20:0] radius_step;

  always_comb begin
    if (qam16)
      outer_threshold = 22'(radius_mean) + 22'(radius_mean >> 2) + 22'(radius_mean >> 3);
    else
      outer_threshold = (22'(radius_mean) << 1) + 22'(radius_mean >> 5);
    outer = 22'(radius_square) >= outer_threshold;
    radius_step = $signed(21'(radius_square) - 21'(radius_mean)) >>> RADIUS_SHIFT;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      radius_mean <= qam16 ? 20'(RADIUS_QAM16) : 20'(RADIUS_QAM64);
    else if (detect_valid)
      radius_mean <= 20'(21'(radius_mean) + radius_step);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      detector <= '0;
    else if (detect_valid) begin
      if (!pull_in)
        detector <= (19'(cross_q) - 19'(cross_i)) <<< 4;
      else if (outer)
        detector <= (19'(corner_cross_q) - 19'(corner_cross_i)) <<< 4;
      else
        detector <= '0;
    end
  end

  // loop filter
  logic signed [INTEG_W-1:0] integ;
  logic [PHASE_W-1:0] frequency;
  logic signed [INTEG_W:0] integ_sum;
  logic [PHASE_W-1:0] proportional;
  logic [PHASE_W-1:0] frequency_free;
  logic signed [19:0] integ_step;

  // The integrator step is rounded, because a floor there adds a bias of half
  // a step per symbol, which holds a static phase error and lets the taps drift.
  always_comb begin
    integ_step = (20'(detector) + 20'(1 << (LOOP_KI - 1))) >>> LOOP_KI;
    integ_sum = 21'(integ) + 21'(integ_step);
    proportional = PHASE_W'(detector >>> LOOP_KP);
    frequency_free = proportional + PHASE_W'(integ) + PHASE_W'(integ_step);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      integ <= '0;
      frequency <= '0;
    end else if (filter_valid) begin
      if (integ_sum > 21'(INTEG_MAX)) begin
        integ <= INTEG_MAX;
        frequency <= proportional + PHASE_W'(INTEG_MAX);
      end else if (integ_sum < 21'(INTEG_MIN)) begin
        integ <= INTEG_MIN;
        frequency <= proportional + PHASE_W'(INTEG_MIN);
      end else begin
        integ <= integ_sum[INTEG_W-1:0];
        frequency <= frequency_free;
      end
    end
  end

  // NCO
  logic [PHASE_W-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      phase <= '0;
    else if (nco_valid)
      phase <= phase + frequency;
  end

  // table stage 1: quarter-wave lookup and quadrant swap
  logic [8:0] table_sine;
  logic [8:0] table_cosine;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;

  eq_sine_table u_sine_table (
    .index  (phase[13:6]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sine_magnitude <= 9'd0;
      cosine_magnitude <= 9'd256;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
    end else begin
      sine_magnitude <= phase[14] ? table_cosine : table_sine;
      cosine_magnitude <= phase[14] ? table_sine : table_cosine;
      sine_negative <= phase[15];
      cosine_negative <= phase[15] ^ phase[14];
    end
  end

  // table stage 2: signs into the coefficient register
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      coef_c <= 10'sd256;
      coef_s <= 10'sd0;
    end else begin
      coef_c <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
      coef_s <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    end
  end

endmodule
