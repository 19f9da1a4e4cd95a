// Self-checking testbench of tabla_eq
`timescale 1ns / 1ps

module tabla_eq_tb;
  import eq_pkg::*;
  import tabla_eq_tb_pkg::*;

  localparam int NUM_TAPS = NUM_TAPS_DEFAULT;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam int HISTORY = 65536;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_enable = 1'b1;
  longint cycle = 0;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam realtime REG_PERIOD_NS = 4.0;

  initial forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  localparam realtime TCK_PERIOD_NS = 10.0;

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = tck_enable ? ~tck : 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // the last core clock edge, to tell which cycle a later moment falls in
  realtime edge_ns = 0.0;
  realtime edge_period_ns = 1.0;

  always @(posedge clk) begin
    edge_period_ns = $realtime - edge_ns;
    edge_ns = $realtime;
  end

  function automatic longint cycle_at(realtime moment_ns);
    return cycle + longint'($floor((moment_ns - edge_ns) / edge_period_ns));
  endfunction

  // design ports
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] smp_data [NUM_BANDS];
  logic smp_valid [NUM_BANDS];
  logic [23:0] llr_data [NUM_BANDS];
  logic llr_valid [NUM_BANDS];
  logic [8:0] scan_out;

  tabla_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .smp_b0_data  (smp_data[0]),
    .smp_b0_valid (smp_valid[0]),
    .llr_b0_data  (llr_data[0]),
    .llr_b0_valid (llr_valid[0]),
    .smp_b1_data  (smp_data[1]),
    .smp_b1_valid (smp_valid[1]),
    .llr_b1_data  (llr_data[1]),
    .llr_b1_valid (llr_valid[1]),
    .smp_b2_data  (smp_data[2]),
    .smp_b2_valid (smp_valid[2]),
    .llr_b2_data  (llr_data[2]),
    .llr_b2_valid (llr_valid[2]),
    .smp_b3_data  (smp_data[3]),
    .smp_b3_valid (smp_valid[3]),
    .llr_b3_data  (llr_data[3]),
    .llr_b3_valid (llr_valid[3]),
    .smp_b4_data  (smp_data[4]),
    .smp_b4_valid (smp_valid[4]),
    .llr_b4_data  (llr_data[4]),
    .llr_b4_valid (llr_valid[4]),
    .smp_b5_data  (smp_data[5]),
    .smp_b5_valid (smp_valid[5]),
    .llr_b5_data  (llr_data[5]),
    .llr_b5_valid (llr_valid[5]),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // failures
  int failures = 0;
  string test_name;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endtask

  task automatic check_equal(string what, longint actual, longint expected);
    if (actual != expected) begin
      fail($sformatf("%s: read %0h, expected %0h", what, actual, expected));
    end
  endtask

  // case files
  logic [39:0] stream_mem [0:NUM_BANDS * STREAM_WORDS - 1];
  logic [31:0] expect_mem [0:NUM_BANDS * EXPECT_WORDS - 1];
  logic [31:0] override_mem [0:NUM_BANDS * EXPECT_WORDS - 1];
  bit has_expect [NUM_BANDS];

  function automatic logic [31:0] expected(int band, int offset);
    return expect_mem[band * EXPECT_WORDS + offset];
  endfunction

  task automatic read_case_file(string file, bit stream);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", file));
      return;
    end
    $fclose(handle);
    if (stream) begin
      $readmemh(file, stream_mem);
    end else begin
      $readmemh(file, expect_mem);
    end
  endtask

  task automatic load_case(string name, bit with_stream = 1'b1);
    int found;
    for (int i = 0; i < NUM_BANDS * STREAM_WORDS; i++) stream_mem[i] = '0;
    for (int i = 0; i < NUM_BANDS * EXPECT_WORDS; i++) expect_mem[i] = '0;
    if (with_stream) read_case_file({"tests/cases/", name, "_stream.mem"}, 1'b1);
    read_case_file({"tests/cases/", name, "_expect.mem"}, 1'b0);
    found = 0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      has_expect[b] = expected(b, 0) == (CASE_TAG | (NUM_TAPS << 8) | 1);
      if (has_expect[b]) found++;
      if (expected(b, 0) != 0 && !has_expect[b]) begin
        fail($sformatf("case %s: band %0d was written for another tap count (%0h)", name, b, expected(b, 0)));
      end
    end
    if (found == 0) fail($sformatf("case %s: no band in tests/cases/%s_expect.mem", name, name));
  endtask

  // sample sources and LLR checks, set by the test sequence
  int source [NUM_BANDS];
  int file_index [NUM_BANDS];
  int file_stop [NUM_BANDS];
  int send_count [NUM_BANDS];
  int valid_per_1024 [NUM_BANDS];
  bit source_qam16 [NUM_BANDS];
  int source_turn [NUM_BANDS];
  bit live [NUM_BANDS];
  bit exact_clean [NUM_BANDS];
  bit exact_file [NUM_BANDS];
  bit demap_qam16 [NUM_BANDS];
  int demap_quadrant [NUM_BANDS];
  logic [31:0] random_state [NUM_BANDS];
  bit virus_invert [NUM_BANDS];
  int toggle_short [NUM_BANDS];
  int toggle_cycles [NUM_BANDS];
  bit toggle_started [NUM_BANDS];
  bit stray_llr_allowed = 1'b0;
  bit verbose = 1'b0;
  bit ignore_llr [NUM_BANDS];
  bit silent [NUM_BANDS];

  // Timed clean symbols send from timed_from up to timed_until, except in
  // the gap. All three count in the cycles of a symbol's entry.
  int clean_offset [NUM_BANDS];
  longint timed_from [NUM_BANDS];
  longint timed_until [NUM_BANDS];
  longint timed_gap_from [NUM_BANDS];
  longint timed_gap_to [NUM_BANDS];

  // Impaired clean symbols: scaled, turned by the source's phase in turns,
  // with uniform noise of up to the band's amplitude on each rail. The phase
  // advances by the frequency after every symbol.
  localparam real IMPAIRED_GAIN = 0.75;
  localparam int IMPAIRED_NOISE = 2;
  localparam real RADIANS_PER_TURN = 2.0 * 3.141592653589793;
  bit impaired [NUM_BANDS];
  int impaired_noise [NUM_BANDS];
  real source_phase [NUM_BANDS];
  real source_frequency [NUM_BANDS];
  logic [31:0] noise_state [NUM_BANDS];

  // Gaussian 64-QAM source: the symbol, then the mean of it and the next
  // symbol, scaled and turned by a constant phase, with complex Gaussian
  // noise on each sample. The noise power is set against the mean power of
  // the scaled symbols.
  localparam real QAM64_RAIL_POWER = 5376.0;
  real gaussian_gain [NUM_BANDS];
  real gaussian_cos [NUM_BANDS];
  real gaussian_sin [NUM_BANDS];
  real gaussian_sigma [NUM_BANDS];
  int gaussian_next_i [NUM_BANDS];
  int gaussian_next_q [NUM_BANDS];

  function automatic void gaussian_draw(int band, output int level_i, output int level_q);
    random_state[band] = xorshift(random_state[band]);
    level_i = level(int'(random_state[band][2:0]), 1'b0);
    level_q = level(int'(random_state[band][10:8]), 1'b0);
  endfunction

  function automatic void gaussian_setup(int band, real gain, int degrees, int snr_db, logic [31:0] seed);
    real angle;
    real power;
    angle = RADIANS_PER_TURN * real'(degrees) / 360.0;
    gaussian_gain[band] = gain;
    gaussian_cos[band] = $cos(angle);
    gaussian_sin[band] = $sin(angle);
    power = gain * gain * 2.0 * QAM64_RAIL_POWER;
    gaussian_sigma[band] = $sqrt(power / $pow(10.0, real'(snr_db) / 10.0) / 2.0);
    random_state[band] = seed + 32'(band) * 32'h0101_0101;
    noise_state[band] = (seed ^ 32'h9E37_79B9) + 32'(band) * 32'h0101_0101;
    gaussian_draw(band, gaussian_next_i[band], gaussian_next_q[band]);
  endfunction

  // Box-Muller on two draws, one complex noise value
  function automatic void gaussian_noise(int band, output real noise_i, output real noise_q);
    real radius;
    real angle;
    noise_state[band] = xorshift(noise_state[band]);
    radius = gaussian_sigma[band] * $sqrt(-2.0 * $ln((real'(longint'(noise_state[band])) + 1.0) / 4294967296.0));
    noise_state[band] = xorshift(noise_state[band]);
    angle = RADIANS_PER_TURN * (real'(longint'(noise_state[band])) / 4294967296.0);
    noise_i = radius * $cos(angle);
    noise_q = radius * $sin(angle);
  endfunction

  function automatic logic [15:0] gaussian_sample(int band, real value_i, real value_q);
    real turned_i;
    real turned_q;
    real noise_i;
    real noise_q;
    turned_i = value_i * gaussian_cos[band] - value_q * gaussian_sin[band];
    turned_q = value_i * gaussian_sin[band] + value_q * gaussian_cos[band];
    gaussian_noise(band, noise_i, noise_q);
    return {rail_byte(sat(int'($floor(turned_q + noise_q + 0.5)), 8)),
            rail_byte(sat(int'($floor(turned_i + noise_i + 0.5)), 8))};
  endfunction

  function automatic logic [31:0] gaussian_word(int band);
    int symbol_i;
    int symbol_q;
    logic [15:0] earlier;
    logic [15:0] later;
    symbol_i = gaussian_next_i[band];
    symbol_q = gaussian_next_q[band];
    gaussian_draw(band, gaussian_next_i[band], gaussian_next_q[band]);
    earlier = gaussian_sample(band, gaussian_gain[band] * real'(symbol_i), gaussian_gain[band] * real'(symbol_q));
    later = gaussian_sample(band, gaussian_gain[band] * (0.5 * real'(symbol_i + gaussian_next_i[band])),
                            gaussian_gain[band] * (0.5 * real'(symbol_q + gaussian_next_q[band])));
    return {later, earlier};
  endfunction

  // every llr_valid, checked or not
  longint llr_seen [NUM_BANDS];
  longint llr_first [NUM_BANDS];
  longint llr_last [NUM_BANDS];

  function automatic bit timed_send(int band, longint entry);
    return entry >= timed_from[band] && entry < timed_until[band]
           && !(entry >= timed_gap_from[band] && entry < timed_gap_to[band]);
  endfunction

  function automatic void count_llr_from_now(int band);
    llr_seen[band] = 0;
    llr_first[band] = -1;
    llr_last[band] = -1;
  endfunction

  typedef struct {
    longint cycle;
    int ordinal;
    logic [23:0] llr;
    bit exact;
  } pending_t;

  localparam int PENDING = 256;
  pending_t pending [NUM_BANDS][PENDING];
  int pending_head [NUM_BANDS];
  int pending_tail [NUM_BANDS];
  logic [5:0] sent_bits [NUM_BANDS][HISTORY];
  int live_ordinal [NUM_BANDS];
  int llr_count [NUM_BANDS];
  int llr_exact_checked [NUM_BANDS];
  int bit_checked [NUM_BANDS];
  int bit_errors [NUM_BANDS][4];
  int turn_checked [NUM_BANDS];
  int turn_errors [NUM_BANDS][4][4];
  int latency_errors [NUM_BANDS];
  int unknown_llr [NUM_BANDS];
  bit outputs_known = 1'b0;
  int llr_mismatches [NUM_BANDS];
  int capture_symbols [NUM_BANDS];
  int captured_i [NUM_BANDS][1024];
  int captured_q [NUM_BANDS][1024];
  int line_i [NUM_BANDS][NUM_TAPS];
  int line_q [NUM_BANDS][NUM_TAPS];

  // decoded symbols against the transmitted ones turned by 0 to 3 quarter turns
  function automatic void clear_turn_counts(int band);
    turn_checked[band] = 0;
    for (int turn = 0; turn < 4; turn++) begin
      for (int lag = 0; lag < 4; lag++) turn_errors[band][turn][lag] = 0;
    end
  endfunction

  // Bits of a symbol turned by a quarter turn, (I, Q) to (-Q, I). Negation
  // inverts only b0 of a rail, since b1 and b2 depend on the magnitude.
  function automatic logic [5:0] turn_bits(logic [5:0] bits);
    return {bits[2:0], bits[5:4], !bits[3]};
  endfunction

  task automatic reset_checks(int band);
    pending_head[band] = 0;
    pending_tail[band] = 0;
    live_ordinal[band] = 0;
    llr_count[band] = 0;
    llr_exact_checked[band] = 0;
    bit_checked[band] = 0;
    for (int lag = 0; lag < 4; lag++) bit_errors[band][lag] = 0;
    clear_turn_counts(band);
    for (int k = 0; k < NUM_TAPS; k++) begin
      line_i[band][k] = 0;
      line_q[band][k] = 0;
    end
  endtask

  // Lock state at the register port. While watching, a process of its own
  // reads each band's MSE register once in every live window, after the
  // window's last symbol has entered, and LOCK_STATUS between those reads.
  // A change of a decision-directed bit then lies between the request of the
  // LOCK_STATUS read before it and the acknowledge of the read that saw it.
  localparam int WATCH_WINDOWS = 256;
  localparam int WATCH_EVENTS = 64;

  // from a window's last symbol to its sum in the MSE register
  localparam int WATCH_LATENCY = 64;

  bit watching = 1'b0;
  bit watch_acq = 1'b0;
  logic [31:0] watch_unlock_thresh = UNLOCK_THRESH_RESET;
  int core_resets = 0;

  // live windows since go_live, each read once or missed
  int watch_windows [NUM_BANDS];
  int watch_epoch [NUM_BANDS];
  longint watch_last_entry [NUM_BANDS][WATCH_WINDOWS];
  logic [31:0] watch_sum [NUM_BANDS][WATCH_WINDOWS];
  bit watch_read [NUM_BANDS][WATCH_WINDOWS];
  bit watch_locked [NUM_BANDS][WATCH_WINDOWS];
  bit watch_locked_read [NUM_BANDS][WATCH_WINDOWS];

  // status reads
  bit watch_status_last = 1'b0;
  logic [31:0] watch_status;
  bit watch_status_known = 1'b0;
  longint watch_status_request;
  int watch_status_resets;
  longint watch_gap;
  int watch_short_reads;
  longint watch_first_short;
  logic [31:0] watch_short_value;
  logic [31:0] watch_acq_status;
  bit watch_acq_known = 1'b0;
  longint watch_acq_request;

  // decision-directed offs and ons, and losses of input, each as the span of
  // the two reads around it
  int watch_off_count [NUM_BANDS];
  longint watch_off_from [NUM_BANDS][WATCH_EVENTS];
  longint watch_off_to [NUM_BANDS][WATCH_EVENTS];
  int watch_on_count [NUM_BANDS];
  longint watch_on_from [NUM_BANDS];
  longint watch_on_to [NUM_BANDS];
  int watch_loss_count [NUM_BANDS];
  longint watch_loss_from [NUM_BANDS];
  longint watch_loss_to [NUM_BANDS];

  always @(negedge rst_n) core_resets++;

  function automatic int windows_closed(int band);
    return live_ordinal[band] / WINDOW_SYMBOLS;
  endfunction

  function automatic void watch_open(int band, int window);
    watch_read[band][window % WATCH_WINDOWS] = 1'b0;
    watch_locked_read[band][window % WATCH_WINDOWS] = 1'b0;
  endfunction

  function automatic void watch_from_now(int band);
    watch_windows[band] = 0;
    watch_epoch[band]++;
    for (int w = 0; w < WATCH_WINDOWS; w++) watch_open(band, w);
  endfunction

  task automatic watch_start();
    watch_status_known = 1'b0;
    watch_acq_known = 1'b0;
    watch_acq = 1'b0;
    watching = 1'b1;
    while (!watch_status_known) @(posedge clk);
  endtask

  // still open at a read's acknowledge
  function automatic bit still_open(int band, int window, longint ack);
    return windows_closed(band) <= window || watch_last_entry[band][window % WATCH_WINDOWS] >= ack;
  endfunction

  function automatic bit window_known(int band, int window);
    return window >= 0 && window < watch_windows[band] && watch_read[band][window % WATCH_WINDOWS];
  endfunction

  function automatic logic [31:0] window_sum(int band, int window);
    return window_known(band, window) ? watch_sum[band][window % WATCH_WINDOWS] : '0;
  endfunction

  function automatic string window_text(int band, int window);
    return window_known(band, window) ? $sformatf("%0d", window_sum(band, window)) : "unread";
  endfunction

  // above UNLOCK_THRESH while the band was locked
  function automatic bit window_above(int band, int window);
    int slot;
    slot = window % WATCH_WINDOWS;
    return window_known(band, window) && watch_locked_read[band][slot] && watch_locked[band][slot]
           && window_sum(band, window) > watch_unlock_thresh;
  endfunction

  // The oldest window whose sum is in its MSE register. A window whose
  // successor has closed can no longer be read.
  function automatic int watch_due_band();
    int due;
    int slot;
    due = -1;
    for (int b = 0; b < NUM_BANDS; b++) begin
      while (watch_windows[b] + 1 < windows_closed(b)) watch_windows[b]++;
      slot = watch_windows[b] % WATCH_WINDOWS;
      if (watch_windows[b] < windows_closed(b) && cycle >= watch_last_entry[b][slot] + WATCH_LATENCY
          && (due < 0 || watch_last_entry[b][slot] < watch_last_entry[due][watch_windows[due] % WATCH_WINDOWS])) begin
        due = b;
      end
    end
    return due;
  endfunction

  task automatic watch_sum_read(int band);
    logic [31:0] value;
    int window;
    int epoch;
    window = watch_windows[band];
    epoch = watch_epoch[band];
    reg_read(ADDR_MSE + 12'(band), value);
    if (epoch == watch_epoch[band] && window == watch_windows[band]) begin
      if (still_open(band, window + 1, reg_ack_cycle)) begin
        watch_sum[band][window % WATCH_WINDOWS] = value;
        watch_read[band][window % WATCH_WINDOWS] = 1'b1;
      end
      watch_windows[band]++;
      if (verbose) $display("WATCH band %0d window %0d sum %s%s at cycle %0d", band, window, window_text(band, window),
                            window_above(band, window) ? " above" : "", reg_ack_cycle);
    end
  endtask

  task automatic watch_status_read();
    logic [31:0] value;
    int open [NUM_BANDS];
    int epoch [NUM_BANDS];
    int resets;
    longint request;
    longint ack;
    for (int b = 0; b < NUM_BANDS; b++) begin
      open[b] = windows_closed(b);
      epoch[b] = watch_epoch[b];
    end
    resets = core_resets;
    reg_read(ADDR_LOCK_STATUS, value);
    request = reg_request_cycle;
    ack = reg_ack_cycle;
    if (resets != core_resets) begin
      watch_status_known = 1'b0;
      return;
    end

    // lock state in each band's open window, once the last one is judged
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (epoch[b] == watch_epoch[b] && still_open(b, open[b], ack)
          && (open[b] == 0 || request >= watch_last_entry[b][(open[b] - 1) % WATCH_WINDOWS] + WATCH_LATENCY)) begin
        watch_locked[b][open[b] % WATCH_WINDOWS] = value[b];
        watch_locked_read[b][open[b] % WATCH_WINDOWS] = 1'b1;
      end
    end

    // changes of the decision-directed bits
    if (watch_status_known && watch_status_resets == resets) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (watch_status[8 + b] && !value[8 + b]) begin
          watch_off_from[b][watch_off_count[b] % WATCH_EVENTS] = watch_status_request;
          watch_off_to[b][watch_off_count[b] % WATCH_EVENTS] = ack;
          watch_off_count[b]++;
          if (verbose) $display("WATCH band %0d decision-directed off between cycles %0d and %0d", b, watch_status_request, ack);
        end else if (!watch_status[8 + b] && value[8 + b]) begin
          watch_on_from[b] = watch_status_request;
          watch_on_to[b] = ack;
          watch_on_count[b]++;
          if (verbose) $display("WATCH band %0d decision-directed on between cycles %0d and %0d", b, watch_status_request, ack);
        end
      end
      if (ack - watch_status_request > watch_gap) watch_gap = ack - watch_status_request;
    end
    if (value[13:0] != 14'h3F3F) begin
      if (watch_short_reads == 0) begin
        watch_first_short = ack;
        watch_short_value = value;
      end
      watch_short_reads++;
    end
    watch_status = value;
    watch_status_request = request;
    watch_status_resets = resets;
    watch_status_known = 1'b1;
  endtask

  task automatic watch_acq_read();
    logic [31:0] value;
    reg_read(ADDR_ACQ_STATUS, value);
    if (watch_acq_known) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (!watch_acq_status[16 + b] && value[16 + b]) begin
          watch_loss_from[b] = watch_acq_request;
          watch_loss_to[b] = reg_ack_cycle;
          watch_loss_count[b]++;
        end
      end
    end
    watch_acq_status = value;
    watch_acq_request = reg_request_cycle;
    watch_acq_known = 1'b1;
  endtask

  // LOCK_STATUS in every other read, with an MSE register when one is due
  // and otherwise ACQ_STATUS while watch_acq is set
  initial begin
    int band;
    for (int b = 0; b < NUM_BANDS; b++) begin
      watch_epoch[b] = 0;
      watch_off_count[b] = 0;
      watch_on_count[b] = 0;
      watch_loss_count[b] = 0;
      watch_from_now(b);
    end
    forever begin
      if (!watching) begin
        @(posedge clk);
      end else if (!watch_status_last) begin
        watch_status_read();
        watch_status_last = 1'b1;
      end else begin
        band = watch_due_band();
        watch_status_last = 1'b0;
        if (band >= 0) begin
          watch_sum_read(band);
        end else if (watch_acq) begin
          watch_acq_read();
        end else begin
          watch_status_read();
          watch_status_last = 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_lane
    logic [31:0] last_word;

    initial begin
      source[b] = SOURCE_IDLE;
      valid_per_1024[b] = 1024;
      random_state[b] = 32'h1234_5678 + 32'(b) * 32'h0101_0101;
      virus_invert[b] = 1'b0;
      toggle_short[b] = 0;
      toggle_cycles[b] = 0;
      toggle_started[b] = 1'b0;
      file_index[b] = 0;
      latency_errors[b] = 0;
      unknown_llr[b] = 0;
      llr_mismatches[b] = 0;
      source_qam16[b] = 1'b0;
      source_turn[b] = 0;
      demap_qam16[b] = 1'b0;
      demap_quadrant[b] = 0;
      clean_offset[b] = 0;
      impaired[b] = 1'b0;
      impaired_noise[b] = IMPAIRED_NOISE;
      source_phase[b] = 0.0;
      source_frequency[b] = 0.0;
      noise_state[b] = 32'h9E37_79B9 + 32'(b) * 32'h0101_0101;
      timed_from[b] = 0;
      timed_until[b] = 0;
      timed_gap_from[b] = 0;
      timed_gap_to[b] = 0;
      count_llr_from_now(b);
      smp_data[b] = '0;
      smp_valid[b] = 1'b0;
      last_word = '0;
    end

    // source
    always @(posedge clk) begin
      logic [39:0] word;
      logic [31:0] state;
      logic [31:0] data;
      logic [5:0] bits;
      int index_i;
      int index_q;
      int value_i;
      int value_q;
      int swap;
      int rails [4];
      bit send;
      real angle;
      real turned_i;
      real turned_q;

      send = 1'b0;
      bits = '0;
      data = smp_data[b];
      case (source[b])
        SOURCE_FILE: begin
          if (file_index[b] >= STREAM_WORDS) file_index[b] = 1024;
          word = stream_mem[b * STREAM_WORDS + file_index[b]];
          file_index[b]++;
          send = word[38];
          data = word[31:0];
          bits = word[37:32];
        end
        SOURCE_CLEAN, SOURCE_TIMED: begin
          if (source[b] == SOURCE_TIMED) begin
            send = timed_send(b, cycle + 1);
          end else begin
            send = (cycle % 1024) < valid_per_1024[b];
          end
          if (send) begin
            state = xorshift(random_state[b]);
            random_state[b] = state;
            index_i = source_qam16[b] ? int'(state[1:0]) : int'(state[2:0]);
            index_q = source_qam16[b] ? int'(state[9:8]) : int'(state[10:8]);
            bits = {gray_bits(index_q, source_qam16[b]), gray_bits(index_i, source_qam16[b])};
            value_i = level(index_i, source_qam16[b]) + clean_offset[b];
            value_q = level(index_q, source_qam16[b]);
            for (int turn = 0; turn < source_turn[b]; turn++) begin
              swap = value_i;
              value_i = -value_q;
              value_q = swap;
            end
            if (impaired[b]) begin
              angle = RADIANS_PER_TURN * source_phase[b];
              turned_i = IMPAIRED_GAIN * (real'(value_i) * $cos(angle) - real'(value_q) * $sin(angle));
              turned_q = IMPAIRED_GAIN * (real'(value_i) * $sin(angle) + real'(value_q) * $cos(angle));
              source_phase[b] += source_frequency[b];
              source_phase[b] -= $floor(source_phase[b]);
              noise_state[b] = xorshift(noise_state[b]);
              value_i = sat(int'(turned_i) + int'(noise_state[b] % 32'(2 * impaired_noise[b] + 1)) - impaired_noise[b], 8);
              noise_state[b] = xorshift(noise_state[b]);
              value_q = sat(int'(turned_q) + int'(noise_state[b] % 32'(2 * impaired_noise[b] + 1)) - impaired_noise[b], 8);
            end
            // the centre tap sees the later sample when its position is even
            if (CENTRE % 2 == 0) begin
              data = {rail_byte(value_q), rail_byte(value_i), 16'd0};
            end else begin
              data = {16'd0, rail_byte(value_q), rail_byte(value_i)};
            end
          end
        end
        SOURCE_VIRUS: begin
          state = xorshift(random_state[b]);
          random_state[b] = state;
          for (int r = 0; r < 4; r++) rails[r] = data[8 * r + 7] ^ virus_invert[b] ? -112 : 112;
          // One rail turns over in about half the cycles, since the inversion alone is a tone
          // that the equalizer would fit. At least 29 of the 32 bits toggle.
          if (state[8]) rails[state % 4] = -rails[state % 4];
          virus_invert[b] = !virus_invert[b];
          data = {rail_byte(rails[3]), rail_byte(rails[2]), rail_byte(rails[1]), rail_byte(rails[0])};
          if (virus_invert[b]) data = ~data;
          send = 1'b1;
        end
        SOURCE_GAUSSIAN: begin
          data = gaussian_word(b);
          send = 1'b1;
        end
        default: begin
          send = 1'b0;
        end
      endcase

      if (send && file_stop[b] > 0 && send_count[b] >= file_stop[b]) begin
        send = 1'b0;
        source[b] = SOURCE_IDLE;
      end

      smp_valid[b] <= send;
      smp_data[b] <= data;
      if (send) begin
        send_count[b]++;
        if (capture_symbols[b] < 1024 && !live[b]) begin
          captured_i[b][capture_symbols[b]] = int'($signed(data[CENTRE % 2 == 0 ? 23 : 7 -: 8]));
          captured_q[b][capture_symbols[b]] = int'($signed(data[CENTRE % 2 == 0 ? 31 : 15 -: 8]));
          capture_symbols[b]++;
        end
        if (live[b]) begin
          push_live(b, data, bits);
          if (live_ordinal[b] % WINDOW_SYMBOLS == 0) begin
            watch_last_entry[b][(live_ordinal[b] / WINDOW_SYMBOLS - 1) % WATCH_WINDOWS] = cycle + 1;
            watch_open(b, live_ordinal[b] / WINDOW_SYMBOLS);
          end
        end
      end

      // toggles at the sample port, from the second virus word on
      if (source[b] == SOURCE_VIRUS && toggle_started[b]) begin
        toggle_cycles[b]++;
        if (popcount32(data ^ last_word) < 24) toggle_short[b]++;
      end
      last_word = data;
      toggle_started[b] = source[b] == SOURCE_VIRUS;
    end

    // LLR monitor
    always @(posedge clk) begin
      pending_t entry;
      logic [5:0] decoded;
      logic [5:0] sent;
      if (outputs_known && ($isunknown(llr_valid[b]) || (llr_valid[b] === 1'b1 && $isunknown(llr_data[b])))) begin
        unknown_llr[b]++;
        if (unknown_llr[b] <= 3) begin
          fail($sformatf("band %0d: unknown bits in llr_valid %b or llr_data %h", b, llr_valid[b], llr_data[b]));
        end
      end
      if (llr_valid[b] === 1'b1) begin
        if (llr_seen[b] == 0) llr_first[b] = cycle;
        llr_last[b] = cycle;
        llr_seen[b]++;
      end
      if (outputs_known && llr_valid[b] === 1'b1) begin
        if (pending_head[b] == pending_tail[b]) begin
          if (!stray_llr_allowed && !ignore_llr[b]) fail($sformatf("band %0d: llr_valid without a live symbol", b));
        end else begin
          entry = pending[b][pending_head[b] % PENDING];
          pending_head[b]++;
          llr_count[b]++;
          if (verbose && llr_count[b] <= 16) begin
            $display("band %0d cycle %0d: LLR %06h for live symbol %0d sent in cycle %0d, expected %06h", b, cycle, llr_data[b], entry.ordinal, entry.cycle, entry.llr);
          end
          if (cycle - entry.cycle != LLR_LATENCY) begin
            latency_errors[b]++;
            if (latency_errors[b] <= 3) begin
              fail($sformatf("band %0d: LLR of live symbol %0d after %0d cycles, expected %0d", b, entry.ordinal, cycle - entry.cycle, LLR_LATENCY));
            end
          end
          if (entry.exact) begin
            llr_exact_checked[b]++;
            if (llr_data[b] !== entry.llr) begin
              llr_mismatches[b]++;
              if (llr_mismatches[b] <= 3) begin
                fail($sformatf("band %0d: LLR of live symbol %0d is %06h, expected %06h", b, entry.ordinal, llr_data[b], entry.llr));
              end
            end
          end
          decoded = llr_bits(llr_data[b]);
          if (entry.ordinal >= 64) begin
            bit_checked[b]++;
            turn_checked[b]++;
            for (int lag = 0; lag < 4; lag++) begin
              sent = sent_bits[b][(entry.ordinal - lag) % HISTORY];
              if (decoded != sent) bit_errors[b][lag]++;
              for (int turn = 0; turn < 4; turn++) begin
                if (decoded != sent) turn_errors[b][turn][lag]++;
                sent = turn_bits(sent);
              end
            end
          end
        end
      end
    end
  end

  // Expected LLR of a live symbol: the file's model output, or for clean
  // streams the sample at the centre tap, since the taps never move there.
  function automatic void push_live(int band, logic [31:0] data, logic [5:0] bits);
    pending_t entry;
    int ordinal;
    ordinal = live_ordinal[band];
    live_ordinal[band]++;
    sent_bits[band][ordinal % HISTORY] = bits;
    entry.cycle = cycle + 1;
    entry.ordinal = ordinal;
    entry.exact = 1'b0;
    entry.llr = '0;
    if (exact_clean[band]) begin
      for (int k = NUM_TAPS - 1; k >= 2; k--) begin
        line_i[band][k] = line_i[band][k - 2];
        line_q[band][k] = line_q[band][k - 2];
      end
      line_i[band][0] = int'($signed(data[23:16]));
      line_q[band][0] = int'($signed(data[31:24]));
      if (NUM_TAPS > 1) begin
        line_i[band][1] = int'($signed(data[7:0]));
        line_q[band][1] = int'($signed(data[15:8]));
      end
      entry.exact = 1'b1;
      entry.llr = llr_word(line_i[band][CENTRE], line_q[band][CENTRE], demap_qam16[band], demap_quadrant[band]);
    end else if (exact_file[band] && ordinal < int'(expected(band, AT_COUNTS))) begin
      entry.exact = 1'b1;
      entry.llr = expected(band, AT_LLR + ordinal)[23:0];
    end
    pending[band][pending_tail[band] % PENDING] = entry;
    pending_tail[band]++;
  endfunction

  // watchdog
  longint watchdog_cycles = 60000;

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

  // register port master
  // Callers take turns in the order they asked, so that the lock watch's
  // reads interleave with a test's own. The master changes its outputs on
  // the reg_clk edge, or launch_ns after it when that is given. It lowers
  // reg_req at the edge where it sees reg_ack, or hold_cycles edges later.
  int reg_timeout = 4000;
  int last_reg_cycles;
  int reg_tickets = 0;
  int reg_serving = 0;
  longint reg_request_cycle;
  longint reg_ack_cycle;

  // acknowledges seen against accesses made
  int reg_accesses = 0;
  int reg_ack_rises = 0;

  always @(posedge reg_ack) reg_ack_rises++;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            input realtime launch_ns = 0.0, input int hold_cycles = 0);
    int waited;
    int ticket;
    ticket = reg_tickets;
    reg_tickets++;
    while (reg_serving != ticket) @(posedge reg_clk);
    @(posedge reg_clk);
    if (launch_ns > 0.0) #(launch_ns);
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("register access to %03h not acknowledged", addr));
        $finish;
      end
    end while (reg_ack !== 1'b1);
    last_reg_cycles = waited;
    reg_ack_cycle = cycle;
    reg_accesses++;
    rdata = reg_rdata;
    if (!write && $isunknown(rdata)) fail($sformatf("read of %03h returned unknown bits %h", addr, rdata));
    repeat (hold_cycles) @(posedge reg_clk);
    if (launch_ns > 0.0) #(launch_ns);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("reg_ack stuck high after access to %03h", addr));
        $finish;
      end
    end while (reg_ack !== 1'b0);
    reg_serving++;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata, input realtime launch_ns = 0.0);
    reg_access(1'b0, addr, '0, rdata, launch_ns);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check_equal($sformatf("%s (%03h)", what, addr), rdata, value);
  endtask

  // TAP master
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    for (int i = 0; i < 6; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    check_equal("TAP instruction capture", captured[3:0], 4'b0001);
  endtask

  // A shift that leaves through Exit1 after bit pause_at, waits in Pause,
  // returns through Exit2, and ends through Pause and Exit2 to Update.
  task automatic tap_shift_paused(bit instruction, int length, logic [63:0] data_in, int pause_at,
                                  output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture straight to Exit1 and Update, shifting nothing
  task automatic tap_empty_scan(bit instruction);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // clock waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // band setup and acquisition
  task automatic write_set(int band, int set, int k, logic [31:0] value);
    reg_write(band_addr(band, BAND_START + 8'(8 * set + k)), value);
  endtask

  task automatic write_file_sets(int band);
    for (int set = 0; set < 3; set++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (expected(band, AT_SETS + 8 * set + k) != default_set_tap(set, k)) begin
          write_set(band, set, k, expected(band, AT_SETS + 8 * set + k));
        end
      end
    end
  endtask

  function automatic logic [31:0] default_set_tap(int set, int k);
    int position;
    position = set == 0 ? CENTRE : set == 1 ? CENTRE - 1 : CENTRE + 1;
    return k == position ? 32'd4096 : 32'd0;
  endfunction

  task automatic poll_step(int mask, int step, int limit);
    logic [31:0] status;
    int start;
    start = int'(cycle);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        do begin
          reg_read(band_addr(b, BAND_STATUS), status);
          if (int'(cycle) - start > limit) begin
            fail($sformatf("band %0d: STATUS step stays %0d, expected %0d", b, status[2:0], step));
            return;
          end
        end while (int'(status[2:0]) != step);
      end
    end
  endtask

  task automatic wait_acquired(int mask, int limit, output logic [31:0] status);
    int start;
    start = int'(cycle);
    do begin
      reg_read(ADDR_ACQ_STATUS, status);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("acquisition of bands %02h not done: ACQ_STATUS %08h", mask, status));
        return;
      end
    end while ((int'(status[13:8]) & mask) != mask);
  endtask

  // Start the named bands, feed each its block once the capture has begun,
  // and hold the input until every band has resumed, so that the first live
  // symbol is known.
  task automatic acquire(int mask, int file_offset, int limit);
    logic [31:0] status;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        live[b] = 1'b0;
        capture_symbols[b] = 0;
        source[b] = SOURCE_IDLE;
      end
    end
    reg_write(ADDR_ACQ_START, 32'(mask));
    poll_step(mask, 1, 6000);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        send_count[b] = 0;
        file_stop[b] = 1024;
        if (silent[b]) begin
          source[b] = SOURCE_IDLE;
        end else if (has_expect[b]) begin
          file_index[b] = file_offset;
          source[b] = SOURCE_FILE;
        end else begin
          source[b] = SOURCE_CLEAN;
        end
      end
    end
    wait_acquired(mask, limit, status);
  endtask

  task automatic go_live(int mask);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        reset_checks(b);
        watch_from_now(b);
        file_stop[b] = 0;
        live[b] = 1'b1;
        if (has_expect[b]) begin
          file_index[b] = 1024;
          source[b] = SOURCE_FILE;
        end else begin
          source[b] = SOURCE_CLEAN;
        end
      end
    end
  endtask

  // clean bands: expected cost of set 0 over the last pass, from the block
  function automatic longint clean_cost(int band, int passes, bit qam16);
    longint total;
    int lag;
    int i;
    total = 0;
    lag = CENTRE / 2;
    for (int j = 0; j < 1024; j++) begin
      if (j >= lag) begin
        total += cost_term(captured_i[band][j - lag], captured_q[band][j - lag], qam16);
      end else if (passes > 1) begin
        i = 1024 - lag + j;
        total += cost_term(captured_i[band][i], captured_q[band][i], qam16);
      end else begin
        total += cost_term(0, 0, qam16);
      end
    end
    return total;
  endfunction

  task automatic check_clean_acquisition(int band, int passes, bit qam16);
    logic [31:0] value;
    reg_read(band_addr(band, BAND_COST), value);
    check_equal($sformatf("band %0d COST0", band), value, clean_cost(band, passes, qam16));
    for (int set = 1; set < 3; set++) begin
      reg_read(band_addr(band, BAND_COST + 8'(set)), value);
      check_equal($sformatf("band %0d COST%0d", band, set), value, 1024 * cost_term(0, 0, qam16));
    end
    reg_read(band_addr(band, BAND_STATUS), value);
    check_equal($sformatf("band %0d STATUS best set", band), value[4:3], 0);
    for (int k = 0; k < NUM_TAPS; k++) begin
      reg_read(band_addr(band, BAND_TAP + 8'(k)), value);
      check_equal($sformatf("band %0d TAP_%0d", band, k), value, default_set_tap(0, k));
    end
  endtask

  task automatic check_file_acquisition(int band, bit taps);
    logic [31:0] status;
    logic [31:0] value;
    for (int set = 0; set < 3; set++) begin
      reg_read(band_addr(band, BAND_COST + 8'(set)), value);
      check_equal($sformatf("band %0d COST%0d", band, set), value,
                  expected(band, AT_COST + set));
    end
    reg_read(band_addr(band, BAND_STATUS), status);
    check_equal($sformatf("band %0d STATUS best set", band), status[4:3],
                expected(band, AT_BEST));
    if (taps) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        reg_read(band_addr(band, BAND_TAP + 8'(k)), value);
        check_equal($sformatf("band %0d TAP_%0d", band, k), value, expected(band, AT_TAPS + k));
      end
    end
  endtask

  // the first live window sum must be one of the model's sliding sums
  task automatic check_first_window(int mask, int limit);
    logic [31:0] value;
    bit done [NUM_BANDS];
    int start;
    int remaining;
    longint total;
    bit found;
    int base;
    start = int'(cycle);
    remaining = 0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      done[b] = !mask[b];
      if (mask[b]) remaining++;
    end
    while (remaining > 0) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (!done[b]) begin
          reg_read(ADDR_MSE + 12'(b), value);
          if (value != 0) begin
            done[b] = 1'b1;
            remaining--;
            total = 0;
            base = AT_LLR + int'(expected(b, AT_COUNTS));
            for (int i = 0; i < 1024; i++) total += expected(b, base + i);
            found = total == longint'(value);
            for (int k = 1; k <= 1024 && !found; k++) begin
              total += expected(b, base + k + 1023) - expected(b, base + k - 1);
              found = total == longint'(value);
            end
            if (!found) fail($sformatf("band %0d: first live MSE %0d is no window sum of the model", b, value));
          end
        end
      end
      if (int'(cycle) - start > limit) begin
        fail("no live window sum arrived");
        return;
      end
    end
  endtask

  task automatic wait_lock(int mask, int limit);
    logic [31:0] value;
    int start;
    start = int'(cycle);
    do begin
      reg_read(ADDR_LOCK_STATUS, value);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("bands %02h not locked: LOCK_STATUS %08h", mask, value));
        return;
      end
    end while ((int'(value[5:0]) & mask) != mask || (int'(value[13:8]) & mask) != mask);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        reg_read(band_addr(b, BAND_STATUS), value);
        check_equal($sformatf("band %0d STATUS decision-directed, live and step", b), {value[7:6], value[2:0]}, 5'b11_100);
      end
    end
  endtask

  task automatic check_bits(int mask, int minimum);
    int best;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        best = bit_errors[b][0];
        for (int lag = 1; lag < 4; lag++) if (bit_errors[b][lag] < best) best = bit_errors[b][lag];
        if (bit_checked[b] < minimum) begin
          fail($sformatf("band %0d: only %0d decoded symbols checked", b, bit_checked[b]));
        end else if (best > bit_checked[b] / 1000) begin
          fail($sformatf("band %0d: %0d of %0d decoded symbols differ from the transmitted bits", b, best, bit_checked[b]));
        end
      end
    end
  endtask

  task automatic check_exact_count(int mask, int minimum);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b] && llr_exact_checked[b] < minimum) begin
        fail($sformatf("band %0d: only %0d LLRs compared exactly", b, llr_exact_checked[b]));
      end
    end
  endtask

  task automatic setup_clean(int band, bit qam16, int turn, int passes, bit step_hold);
    source_qam16[band] = qam16;
    source_turn[band] = turn;
    demap_qam16[band] = qam16;
    demap_quadrant[band] = (4 - turn) % 4;
    exact_clean[band] = 1'b1;
    exact_file[band] = 1'b0;
    reg_write(band_addr(band, BAND_MODE), mode_word(qam16, passes, step_hold, demap_quadrant[band]));
  endtask

  task automatic setup_file(int band);
    logic [31:0] mode;
    mode = expected(band, AT_MODE);
    demap_qam16[band] = mode[0];
    demap_quadrant[band] = int'(mode[5:4]);
    exact_clean[band] = 1'b0;
    exact_file[band] = 1'b1;
    reg_write(band_addr(band, BAND_MODE), mode);
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    wait_cycles(8);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_cycles(40);
    outputs_known = 1'b1;
  endtask

  task automatic reset_values();
    reg_expect(ADDR_ID, CHIP_ID, "ID");
    reg_expect(ADDR_ACQ_STATUS, 32'd0, "ACQ_STATUS");
    reg_expect(ADDR_LOCK_STATUS, 32'd0, "LOCK_STATUS");
    reg_expect(ADDR_LOCK_THRESH, LOCK_THRESH_RESET, "LOCK_THRESH");
    reg_expect(ADDR_UNLOCK_THRESH, UNLOCK_THRESH_RESET, "UNLOCK_THRESH");
    reg_expect(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL");
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL");
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_expect(ADDR_MSE + 12'(b), 32'd0, $sformatf("MSE_B%0d", b));
    end
    for (int b = 0; b < NUM_BANDS; b += 5) begin
      reg_expect(band_addr(b, BAND_MODE), 32'd0, $sformatf("band %0d MODE", b));
      reg_expect(band_addr(b, BAND_STATUS), 32'd0, $sformatf("band %0d STATUS", b));
      for (int i = 0; i < 4; i++) begin
        reg_expect(band_addr(b, BAND_COST + 8'(i)), 32'd0, $sformatf("band %0d COST%0d or WINDOW", b, i));
      end
      for (int k = 0; k < NUM_TAPS; k++) begin
        reg_expect(band_addr(b, BAND_TAP + 8'(k)), 32'd0, $sformatf("band %0d TAP_%0d", b, k));
        for (int set = 0; set < 3; set++) begin
          reg_expect(band_addr(b, BAND_START + 8'(8 * set + k)), default_set_tap(set, k),
                     $sformatf("band %0d START_%0d_%0d", b, set, k));
        end
      end
    end
  endtask

  `include "tabla_eq_tb_tests.svh"

  task automatic clear_lanes();
    for (int b = 0; b < NUM_BANDS; b++) begin
      reset_checks(b);
      source[b] = SOURCE_IDLE;
      live[b] = 1'b0;
      exact_clean[b] = 1'b0;
      exact_file[b] = 1'b0;
      has_expect[b] = 1'b0;
      ignore_llr[b] = 1'b0;
      silent[b] = 1'b0;
      file_stop[b] = 0;
      send_count[b] = 0;
      capture_symbols[b] = 0;
      clean_offset[b] = 0;
      impaired[b] = 1'b0;
      impaired_noise[b] = IMPAIRED_NOISE;
      valid_per_1024[b] = 1024;
      source_phase[b] = 0.0;
      source_frequency[b] = 0.0;
    end
    watching = 1'b0;
    watch_acq = 1'b0;
  endtask

  task automatic run_test(string name);
    case (name)
      "sustained": test_sustained();
      "virus": test_virus();
      "acq16": test_acq16();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_tap": test_reset_tap();
      "collide": test_collide();
      "noinput": test_noinput();
      "bist": test_bist();
      "quadrant": test_quadrant();
      "lockreplay": test_lockreplay();
      "windows": test_windows();
      "pullin": test_pullin();
      "t3step": test_t3step();
      "t3rise": test_t3rise();
      "reset_ack": test_reset_ack();
      "acq30": test_acq30();
      "reset_once": test_reset_once();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests named together, as in +test=quadrant,windows, share one run. Each
  // after the first starts from a core reset, with the register port and the
  // TAP as the last one left them.
  task automatic run_tests(string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (from > 0) begin
          stray_llr_allowed = 1'b1;
          clear_lanes();
          core_reset_pulse(12);
          wait_cycles(CORE_DRAIN_CYCLES + 2 * NUM_BANDS);
          clear_lanes();
          stray_llr_allowed = 1'b0;
        end
        run_test(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  // test selection
  initial begin
    clear_lanes();
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 1, " ns", 10);
    $display("tabla_eq_tb: test %s, clk period %0.4f ns, %0d taps", test_name, period_ns, NUM_TAPS);
    power_on();
    run_tests(test_name);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (latency_errors[b] > 3) fail($sformatf("band %0d: %0d LLRs at the wrong latency", b, latency_errors[b]));
      if (llr_mismatches[b] > 3) fail($sformatf("band %0d: %0d LLRs differ from the model", b, llr_mismatches[b]));
      if (unknown_llr[b] > 3) fail($sformatf("band %0d: %0d cycles with unknown LLR outputs", b, unknown_llr[b]));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
