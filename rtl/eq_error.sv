// Slicer, error and step size. The slicer stage decides each rail and forms the region term
// g = q*q - r*r, where r is the rail's level decided against boundaries scaled by the running
// mean of |z|, so that the blind error pulls the gain back towards nominal from any gain.
// The next two stages form the blind or the decision-directed error and shift it by
// the step index, and beside them the error power and the cost term, which feed no loop. The smoother takes a token's error
// magnitude one stage after the slicer and holds the new h one cycle later, just after that token's
// error has read m and the carrier loop has read the pull-in flag, and just in time for the next token.
// The multi-modulus stages are clocked only while blind mode can be in use two and one cycles later,
// and the cost stages only for cost tokens, which are the only values that anybody reads from them.
module eq_error
  import eq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       qam16,
  input  logic                       dd_mode,
  input  logic                       blind_in_two,
  input  logic                       blind_in_one,
  input  logic                       step_hold,
  input  logic                       restart,
  input  logic                       z_valid,
  input  logic                       z_cost,
  input  logic signed [Y_W-1:0]      z_i,
  input  logic signed [Y_W-1:0]      z_q,
  output logic                       slice_valid,
  output logic signed [Y_W-1:0]      slice_z_i,
  output logic signed [Y_W-1:0]      slice_z_q,
  output logic signed [3:0]          slice_level_i,
  output logic signed [3:0]          slice_level_q,
  output logic                       pull_in,
  output logic                       stat_valid,
  output logic                       stat_cost,
  output logic [19:0]                error_power,
  output logic [16:0]                cost_term,
  output logic signed [ERR_W-1:0]    e_i,
  output logic signed [ERR_W-1:0]    e_q
);

  // Decision in units of 16, so d = 16 * level
  function automatic logic signed [3:0] decide(logic signed [Y_W-1:0] z, logic qam16_mode);
    logic signed [Y_W-1:0] d;
    if (qam16_mode) begin
      d = ((z >>> 6) <<< 6) + 10'sd32;
      if (d > 96)
        d = 10'sd96;
      else if (d < -96)
        d = -10'sd96;
    end else begin
      d = ((z >>> 5) <<< 5) + 10'sd16;
      if (d > 112)
        d = 10'sd112;
      else if (d < -112)
        d = -10'sd112;
    end
    return d[7:4];
  endfunction

  function automatic logic signed [ERR_W-1:0] sat_12(logic signed [17:0] value);
    if (value > 2047)
      return 12'sd2047;
    else if (value < -2048)
      return -12'sd2048;
    else
      return value[ERR_W-1:0];
  endfunction

  // Deviation from the fixed modulus, (q*q - RF) >>> 6 for one rail
  function automatic logic signed [10:0] rail_deviation(logic signed [7:0] q, logic qam16_mode);
    logic signed [16:0] deviation;
    deviation = q * q - (qam16_mode ? 17'(COST_RF_QAM16) : 17'(COST_RF_QAM64));
    return 11'(deviation >>> 6);
  endfunction

  function automatic logic [Y_W-1:0] absolute(logic signed [Y_W-1:0] value);
    return value[Y_W-1] ? 10'(-value) : 10'(value);
  endfunction

  // Square of the region radius (r = d / 4) for a rail magnitude, against the
  // boundaries 1/2, 1 and 3/2 of the mean rail magnitude (64 at nominal gain).
  // The magnitude of a negative rail is its ones' complement, so that a rail on
  // a boundary falls where the slicer puts it.
  function automatic logic [9:0] region_square(logic [Y_W-1:0] magnitude, logic qam16_mode,
                                               logic [Y_W-1:0] middle, logic [Y_W-1:0] low,
                                               logic [Y_W:0] high);
    if (qam16_mode)
      return (magnitude >= middle) ? 10'd576 : 10'd64;
    else if (11'(magnitude) >= high)
      return 10'd784;
    else if (magnitude >= middle)
      return 10'd400;
    else if (magnitude >= low)
      return 10'd144;
    else
      return 10'd16;
  endfunction

  // level mean, 256 times the mean of |z_i| + |z_q| over recent tokens
  logic [18:0] level_mean;
  logic [Y_W-1:0] boundary_middle;
  logic [Y_W-1:0] boundary_low;
  logic [Y_W:0] boundary_high;

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      level_mean <= 19'(LEVEL_MEAN_RESTART);
    else if (z_valid)
      level_mean <= level_mean + 19'(absolute(z_i)) + 19'(absolute(z_q)) - (level_mean >> LEVEL_MEAN_SHIFT);
  end

  assign boundary_middle = level_mean[18:9];
  assign boundary_low = 10'(level_mean[18:10]);
  assign boundary_high = 11'(boundary_middle) + 11'(boundary_low);

  // slicer stage
  logic signed [3:0] level_i;
  logic signed [3:0] level_q;
  logic signed [Y_W-1:0] resid_i;
  logic signed [Y_W-1:0] resid_q;
  logic signed [7:0] square_i;
  logic signed [7:0] square_q;
  logic [9:0] radius_square_i;
  logic [9:0] radius_square_q;

  always_comb begin
    level_i = decide(z_i, qam16);
    level_q = decide(z_q, qam16);
    resid_i = z_i - (10'(level_i) <<< 4);
    resid_q = z_q - (10'(level_q) <<< 4);
    square_i = z_i[9:2];
    square_q = z_q[9:2];
    radius_square_i = region_square(z_i[Y_W-1] ? ~z_i : z_i, qam16, boundary_middle, boundary_low, boundary_high);
    radius_square_q = region_square(z_q[Y_W-1] ? ~z_q : z_q, qam16, boundary_middle, boundary_low, boundary_high);
  end

  logic slice_cost;
  logic signed [ERR_W-1:0] region_i;
  logic signed [ERR_W-1:0] region_q;
  logic signed [Y_W-1:0] region_z_i;
  logic signed [Y_W-1:0] region_z_q;
  logic signed [Y_W-1:0] slice_resid_i;
  logic signed [Y_W-1:0] slice_resid_q;
  logic region_clk;
  logic product_clk;
  logic square_clk;
  logic deviation_clk;
  logic cost_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_cost <= 1'b0;
    end else begin
      slice_valid <= z_valid;
      slice_cost <= z_cost;
    end
  end

  always_ff @(posedge clk) begin
    slice_z_i <= z_i;
    slice_z_q <= z_q;
    slice_level_i <= level_i;
    slice_level_q <= level_q;
    slice_resid_i <= resid_i;
    slice_resid_q <= resid_q;
  end

  // Region terms and their copy of z are loaded two cycles ahead of a blind error, so that
  // the first blind error after decision-directed mode ends, or after a reset, is a fresh one.
  eq_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (blind_in_two),
    .test_enable (test_enable),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_z_i <= z_i;
    region_z_q <= z_q;
    region_i <= sat_12(18'(square_i * square_i) - 18'(radius_square_i));
    region_q <= sat_12(18'(square_q * square_q) - 18'(radius_square_q));
  end

  // statistics: squares one stage after the slicer, sums the next
  logic signed [7:0] slice_square_i;
  logic signed [7:0] slice_square_q;
  logic [18:0] power_i;
  logic [18:0] power_q;
  logic signed [10:0] deviation_i;
  logic signed [10:0] deviation_q;
  logic power_valid;
  logic power_cost;

  // cost stages, loaded only for valid cost tokens
  eq_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (z_valid & z_cost),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  eq_clock_gate u_deviation_gate (
    .clk         (clk),
    .enable      (slice_valid & slice_cost),
    .test_enable (test_enable),
    .gated_clk   (deviation_clk)
  );

  eq_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (power_valid & power_cost),
    .test_enable (test_enable),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge square_clk) begin
    slice_square_i <= square_i;
    slice_square_q <= square_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_cost <= 1'b0;
      stat_valid <= 1'b0;
      stat_cost <= 1'b0;
    end else begin
      power_valid <= slice_valid;
      power_cost <= slice_cost;
      stat_valid <= power_valid;
      stat_cost <= power_cost;
    end
  end

  always_ff @(posedge clk) begin
    power_i <= 19'(slice_resid_i * slice_resid_i);
    power_q <= 19'(slice_resid_q * slice_resid_q);
    error_power <= 20'(power_i) + 20'(power_q);
  end

  always_ff @(posedge deviation_clk) begin
    deviation_i <= rail_deviation(slice_square_i, qam16);
    deviation_q <= rail_deviation(slice_square_q, qam16);
  end

  always_ff @(posedge cost_clk) begin
    cost_term <= 17'(deviation_i * deviation_i) + 17'(deviation_q * deviation_q);
  end

  // error stage 1: half products of z * g, magnitude for the smoother
  logic signed [16:0] zg_high_i;
  logic signed [16:0] zg_low_i;
  logic signed [16:0] zg_high_q;
  logic signed [16:0] zg_low_q;
  logic signed [Y_W-1:0] error_resid_i;
  logic signed [Y_W-1:0] error_resid_q;
  logic [7:0] magnitude;
  logic magnitude_valid;

  eq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (blind_in_one),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    zg_high_i <= region_i * $signed(region_z_i[9:5]);
    zg_low_i <= region_i * $signed({1'b0, region_z_i[4:0]});
    zg_high_q <= region_q * $signed(region_z_q[9:5]);
    zg_low_q <= region_q * $signed({1'b0, region_z_q[4:0]});
  end

  always_ff @(posedge clk) begin
    logic [10:0] sum;
    error_resid_i <= slice_resid_i;
    error_resid_q <= slice_resid_q;
    sum = 11'(absolute(slice_resid_i)) + 11'(absolute(slice_resid_q));
    magnitude <= (sum > 255) ? 8'd255 : sum[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= slice_valid;
  end

  // smoother and step index
  logic signed [12:0] smooth;
  logic [1:0] step;

  always_ff @(posedge clk) begin
    logic signed [13:0] pull;
    pull = 14'($signed({2'b00, magnitude, 4'b0000})) - 14'(smooth);
    if (!rst_n || restart)
      smooth <= 13'(SMOOTH_RESTART);
    else if (magnitude_valid)
      smooth <= smooth + 13'(pull >>> 5);
  end

  // The carrier loop reads pull_in for a token in the same cycle that its error reads the step.
  assign pull_in = smooth >= (qam16 ? 13'(PULL_IN_T_QAM16) : 13'(PULL_IN_T_QAM64));

  always_comb begin
    if (step_hold || smooth >= 13'(STEP_T0))
      step = 2'd0;
    else if (smooth >= 13'(STEP_T1))
      step = 2'd1;
    else if (smooth >= 13'(STEP_T2))
      step = 2'd2;
    else
      step = 2'd3;
  end

  // error stage 2: final add, step shift, saturation
  logic signed [21:0] blind_i;
  logic signed [21:0] blind_q;
  logic signed [21:0] direct_i;
  logic signed [21:0] direct_q;
  logic [3:0] shift;

  always_comb begin
    blind_i = (22'(zg_high_i) <<< 5) + 22'(zg_low_i);
    blind_q = (22'(zg_high_q) <<< 5) + 22'(zg_low_q);
    direct_i = 22'(error_resid_i) <<< DD_GAIN;
    direct_q = 22'(error_resid_q) <<< DD_GAIN;
    shift = 4'(SHIFT_BLIND) + 4'(step);
  end

  always_ff @(posedge clk) begin
    if (dd_mode) begin
      e_i <= sat_12(18'(direct_i >>> shift));
      e_q <= sat_12(18'(direct_q >>> shift));
    end else begin
      e_i <= sat_12(18'(blind_i >>> shift));
      e_q <= sat_12(18'(blind_q >>> shift));
    end
  end

endmodule
