// Delay line and FIR. Every complex tap product is split into radix-4 Booth rows of the tap, and
// all rows of a rail meet in one carry-save tree with the rounding constant. Stage one forms the
// rows and the first compression levels, stage two reduces to two rows, and stage three does the
// final add, the shift and the saturation.
module eq_fir
  import eq_pkg::*;
#(
  parameter int NUM_TAPS = NUM_TAPS_DEFAULT
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [31:0]                  in_samples,
  input  logic                         in_adapt,
  input  logic                         in_cost,
  input  logic                         restart,
  input  logic [NUM_TAPS*32-1:0]       taps,
  output logic [NUM_TAPS*16-1:0]       line,
  output logic                         line_update,
  output logic                         y_valid,
  output logic                         y_cost,
  output logic signed [Y_W-1:0]        y_i,
  output logic signed [Y_W-1:0]        y_q
);

  localparam int SUM_W = 28;
  localparam int PRODUCTS = 2 * NUM_TAPS;
  localparam int ROWS = 5 * PRODUCTS;
  typedef logic [SUM_W-1:0] row_t;
  typedef row_t [4:0] booth_t;
  typedef row_t [ROWS-1:0] rows_t;

  function automatic int rows_after(int rows, int levels);
    int count = rows;
    for (int l = 0; l < levels; l++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count = rows;
    int levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int FIRST_LEVELS = levels_to_two(ROWS) / 2;
  localparam int STAGE1_ROWS = rows_after(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to_two(STAGE1_ROWS);

  // Rows of w * x, or of -(w * x) when negate is set. Each digit's negation bit sits in the
  // empty low bits of the next row, and the last one gets a row of its own.
  function automatic booth_t booth_rows(logic [15:0] w, logic [7:0] x, logic negate);
    booth_t rows;
    logic [8:0] bits;
    logic [2:0] triple;
    logic [17:0] multiple;
    logic [3:0] neg;
    bits = {x, 1'b0};
    for (int i = 0; i < 4; i++) begin
      triple = bits[2*i +: 3];
      neg[i] = triple[2] ^ negate;
      if (triple[1] ^ triple[0])
        multiple = {{2{w[15]}}, w};
      else if (triple == 3'b100 || triple == 3'b011)
        multiple = {w[15], w, 1'b0};
      else
        multiple = '0;
      multiple = multiple ^ {18{neg[i]}};
      rows[i] = row_t'({{(SUM_W-18){multiple[17]}}, multiple}) << (2 * i);
      if (i > 0)
        rows[i][2*i-2] = neg[i-1];
    end
    rows[4] = row_t'(neg[3]) << 6;
    return rows;
  endfunction

  // One level of 3:2 counters, leftover rows pass through
  function automatic rows_t compress(rows_t rows, int count);
    rows_t next;
    int groups;
    next = '0;
    groups = count / 3;
    for (int g = 0; g < groups; g++) begin
      next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) |
                     (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int r = 0; r < count % 3; r++)
      next[2*groups+r] = rows[3*groups+r];
    return next;
  endfunction

  // delay line
  logic [NUM_TAPS*16-1:0] shifted;

  always_comb begin
    shifted = '0;
    shifted[15:0] = in_samples[31:16];
    shifted[31:16] = in_samples[15:0];
    for (int k = 2; k < NUM_TAPS; k++)
      shifted[16*k +: 16] = restart ? 16'd0 : line[16*(k-2) +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      line <= '0;
    else if (in_valid)
      line <= shifted;
    else if (restart)
      line <= '0;
  end

  // token flags
  logic line_valid;
  logic [3:1] valid_pipe;
  logic [3:0] cost_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_update <= 1'b0;
      valid_pipe <= '0;
      cost_pipe <= '0;
    end else begin
      line_valid <= in_valid;
      line_update <= in_valid & in_adapt;
      valid_pipe <= {valid_pipe[2:1], line_valid};
      cost_pipe <= {cost_pipe[2:0], in_cost};
    end
  end

  assign y_valid = valid_pipe[3];
  assign y_cost = cost_pipe[3];

  // Booth rows, rounding constant in the first spare row
  rows_t rows_i;
  rows_t rows_q;

  always_comb begin
    booth_t product;
    logic [15:0] w_i;
    logic [15:0] w_q;
    logic [7:0] x_i;
    logic [7:0] x_q;
    for (int k = 0; k < NUM_TAPS; k++) begin
      w_i = taps[32*k +: 16];
      w_q = taps[32*k+16 +: 16];
      x_i = line[16*k +: 8];
      x_q = line[16*k+8 +: 8];

      product = booth_rows(w_i, x_i, 1'b0);
      rows_i[10*k +: 5] = product;
      product = booth_rows(w_q, x_q, 1'b1);
      rows_i[10*k+5 +: 5] = product;

      product = booth_rows(w_i, x_q, 1'b0);
      rows_q[10*k +: 5] = product;
      product = booth_rows(w_q, x_i, 1'b0);
      rows_q[10*k+5 +: 5] = product;
    end
    rows_i[4][11] = 1'b1;
    rows_q[4][11] = 1'b1;
  end

  // stage 1: first compression levels
  rows_t tree1_i;
  rows_t tree1_q;

  always_comb begin
    tree1_i = rows_i;
    tree1_q = rows_q;
    for (int l = 0; l < FIRST_LEVELS; l++) begin
      tree1_i = compress(tree1_i, rows_after(ROWS, l));
      tree1_q = compress(tree1_q, rows_after(ROWS, l));
    end
  end

  row_t [STAGE1_ROWS-1:0] stage1_i;
  row_t [STAGE1_ROWS-1:0] stage1_q;

  always_ff @(posedge clk) begin
    stage1_i <= tree1_i[STAGE1_ROWS-1:0];
    stage1_q <= tree1_q[STAGE1_ROWS-1:0];
  end

  // stage 2: down to two rows
  rows_t tree2_i;
  rows_t tree2_q;

  always_comb begin
    tree2_i = '0;
    tree2_q = '0;
    tree2_i[STAGE1_ROWS-1:0] = stage1_i;
    tree2_q[STAGE1_ROWS-1:0] = stage1_q;
    for (int l = 0; l < SECOND_LEVELS; l++) begin
      tree2_i = compress(tree2_i, rows_after(STAGE1_ROWS, l));
      tree2_q = compress(tree2_q, rows_after(STAGE1_ROWS, l));
    end
  end

  row_t [1:0] stage2_i;
  row_t [1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage2_i <= tree2_i[1:0];
    stage2_q <= tree2_q[1:0];
  end

  // stage 3: final add, shift and saturation
  function automatic logic signed [Y_W-1:0] scale(logic signed [SUM_W-13:0] shifted_sum);
    if (shifted_sum > 511)
      return 10'sd511;
    else if (shifted_sum < -512)
      return -10'sd512;
    else
      return shifted_sum[Y_W-1:0];
  endfunction

  // The rounding constant is already in the tree, so the shift only drops bits
  /* verilator lint_off UNUSEDSIGNAL */
  row_t sum_i;
  row_t sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    sum_i = stage2_i[0] + stage2_i[1];
    sum_q = stage2_q[0] + stage2_q[1];
  end

  always_ff @(posedge clk) begin
    y_i <= scale(sum_i[SUM_W-1:12]);
    y_q <= scale(sum_q[SUM_W-1:12]);
  end

endmodule
