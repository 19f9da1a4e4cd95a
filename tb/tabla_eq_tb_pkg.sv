// Register addresses, demapper arithmetic and generators for the testbench
package tabla_eq_tb_pkg;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ACQ_START = 12'h001;
  localparam logic [11:0] ADDR_ACQ_STATUS = 12'h002;
  localparam logic [11:0] ADDR_LOCK_STATUS = 12'h003;
  localparam logic [11:0] ADDR_LOCK_THRESH = 12'h004;
  localparam logic [11:0] ADDR_UNLOCK_THRESH = 12'h005;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h006;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h007;
  localparam logic [11:0] ADDR_MSE = 12'h010;

  localparam logic [7:0] BAND_MODE = 8'h00;
  localparam logic [7:0] BAND_STATUS = 8'h01;
  localparam logic [7:0] BAND_COST = 8'h02;
  localparam logic [7:0] BAND_WINDOW = 8'h05;
  localparam logic [7:0] BAND_START = 8'h10;
  localparam logic [7:0] BAND_TAP = 8'h30;

  localparam int LLR_LATENCY = 11;
  localparam int MARCH_OPERATIONS = 10 * 256;

  // sample sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_FILE = 1;
  localparam int SOURCE_CLEAN = 2;
  localparam int SOURCE_VIRUS = 3;
  localparam int SOURCE_TIMED = 4;
  localparam int SOURCE_GAUSSIAN = 5;

  // case file layout
  localparam int STREAM_WORDS = 4096;
  localparam int EXPECT_WORDS = 4096;
  localparam int AT_MODE = 1;
  localparam int AT_COST = 2;
  localparam int AT_BEST = 5;
  localparam int AT_LOCK = 6;
  localparam int AT_UNLOCK = 7;
  localparam int AT_SETS = 8;
  localparam int AT_TAPS = 32;
  localparam int AT_COUNTS = 40;
  localparam int AT_FLOOR = 44;
  localparam int AT_WINDOWS = 48;
  localparam int AT_LLR = 64;
  localparam int CASE_TAG = 32'h7AB1_0000;

  function automatic logic [11:0] band_addr(int band, logic [7:0] register);
    return {4'(band + 1), register};
  endfunction

  function automatic logic [31:0] mode_word(bit qam16, int passes, bit step_hold, int quadrant);
    return 32'({quadrant[1:0], step_hold, 2'(passes - 1), qam16});
  endfunction

  function automatic int sat(int value, int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // demapper, three fields per rail
  function automatic logic [11:0] rail_llr(int v, bit qam16);
    logic [3:0] l0;
    logic [3:0] l1;
    logic [3:0] l2;
    l0 = 4'(sat(v >>> 3, 4));
    l1 = 4'(sat((64 - abs_int(v)) >>> 3, 4));
    l2 = qam16 ? 4'd0 : 4'(sat((32 - abs_int(abs_int(v) - 64)) >>> 3, 4));
    return {l2, l1, l0};
  endfunction

  function automatic logic [23:0] llr_word(int z_i, int z_q, bit qam16, int quadrant);
    int v_i;
    int v_q;
    int swap;
    v_i = z_i;
    v_q = z_q;
    for (int turn = 0; turn < (quadrant & 3); turn++) begin
      swap = v_i;
      v_i = -v_q;
      v_q = swap;
    end
    return {rail_llr(v_q, qam16), rail_llr(v_i, qam16)};
  endfunction

  // hard bits from the LLR signs, in the order of the fields
  function automatic logic [5:0] llr_bits(logic [23:0] llr);
    logic [5:0] bits;
    for (int field = 0; field < 6; field++) begin
      bits[field] = llr[4 * field + 3];
    end
    return bits;
  endfunction

  // Gray bits of a level index 0..7 (64-QAM) or 0..3 (16-QAM), b0 first
  function automatic logic [2:0] gray_bits(int index, bit qam16);
    logic [2:0] code;
    if (qam16) begin
      case (index)
        0: code = 3'b011;
        1: code = 3'b001;
        2: code = 3'b000;
        default: code = 3'b010;
      endcase
    end else begin
      case (index)
        0: code = 3'b111;
        1: code = 3'b011;
        2: code = 3'b001;
        3: code = 3'b101;
        4: code = 3'b100;
        5: code = 3'b000;
        6: code = 3'b010;
        default: code = 3'b110;
      endcase
    end
    return code;
  endfunction

  function automatic int level(int index, bit qam16);
    return qam16 ? 64 * index - 96 : 32 * index - 112;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // fixed-modulus trial cost of one token
  function automatic longint cost_term(int z_i, int z_q, bit qam16);
    int modulus;
    longint total;
    int q;
    int k;
    modulus = qam16 ? 525 : 592;
    total = 0;
    q = z_i >>> 2;
    k = (q * q - modulus) >>> 6;
    total += k * k;
    q = z_q >>> 2;
    k = (q * q - modulus) >>> 6;
    total += k * k;
    return total;
  endfunction

  function automatic int popcount32(logic [31:0] word);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) count += int'(word[i]);
    return count;
  endfunction

  function automatic logic [7:0] rail_byte(int value);
    return 8'(value);
  endfunction

endpackage
