// Test sequences of tabla_eq_tb, included into the module

  localparam int ALL_BANDS = (1 << NUM_BANDS) - 1;
  localparam int VIRUS_SPAN_CYCLES = 2600;

  task automatic setup_clean_all(int passes);
    for (int b = 0; b < NUM_BANDS; b++) setup_clean(b, 1'b0, 0, passes, 1'b0);
  endtask

  task automatic bring_up_clean(int mask, int passes);
    acquire(mask, 0, 20000 * passes);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) check_clean_acquisition(b, passes, source_qam16[b]);
    end
    go_live(mask);
    wait_lock(mask, 6000);
  endtask

  task automatic window_of(int cycles, output longint symbols, output realtime from_ns, output realtime to_ns);
    bit dropped [NUM_BANDS];
    symbols = 0;
    for (int b = 0; b < NUM_BANDS; b++) dropped[b] = 1'b0;
    do @(posedge clk); while (!(llr_valid[0] && llr_valid[1] && llr_valid[2] && llr_valid[3] && llr_valid[4] && llr_valid[5]));
    from_ns = $realtime;
    for (int i = 0; i < cycles; i++) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (llr_valid[b]) begin
          symbols++;
        end else if (!dropped[b]) begin
          dropped[b] = 1'b1;
          fail($sformatf("band %0d: llr_valid low inside the window", b));
        end
      end
      @(posedge clk);
    end
    to_ns = $realtime;
  endtask

  // +sram_fault=B.S, or a list such as 3.0,5.1
  task automatic bist_expected_mask(output logic [11:0] mask);
    string fault;
    mask = '0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      if (fault.len() % 4 != 3) fail($sformatf("+sram_fault=%s names no list of SRAMs", fault));
      for (int i = 0; i + 2 < fault.len(); i += 4) begin
        if (fault[i] < "0" || fault[i] > "5" || fault[i + 1] != "." || fault[i + 2] < "0" || fault[i + 2] > "1"
            || (i + 3 < fault.len() && fault[i + 3] != ",")) begin
          fail($sformatf("+sram_fault=%s names no SRAM at %0d", fault, i));
        end else begin
          mask[2 * (fault[i] - "0") + (fault[i + 2] - "0")] = 1'b1;
        end
      end
    end
  endtask

  // one BIST run from its start, polled on the register port
  task automatic run_bist(bit from_tap, logic [11:0] fail_mask);
    logic [31:0] value;
    logic [63:0] captured;
    longint start;
    bit busy_seen;
    start = cycle;
    if (from_tap) begin
      tap_instruction(IR_BIST);
      tap_shift(1'b0, 14, 64'd1, captured);
    end else begin
      reg_write(ADDR_BIST_CTRL, 32'd1);
    end
    busy_seen = 1'b0;
    do begin
      reg_read(ADDR_BIST_CTRL, value);
      if (value[0]) busy_seen = 1'b1;
      if (value[1] && value[2] != (fail_mask != 0)) fail($sformatf("BIST done with fail flag %0d", value[2]));
      if (cycle - start > 8000) begin
        fail("BIST not done");
        return;
      end
    end while (!value[1] || value[0]);
    if (!busy_seen) fail("BIST never read busy");
    if (cycle - start < MARCH_OPERATIONS) fail($sformatf("BIST done after %0d cycles, March C- has %0d operations", cycle - start, MARCH_OPERATIONS));
    reg_expect(ADDR_BIST_FAIL, 32'(fail_mask), "BIST_FAIL");
    reg_expect(ADDR_BIST_CTRL, {29'd0, fail_mask != 0, 2'b10}, "BIST_CTRL after done");
  endtask

  task automatic tap_basics();
    logic [63:0] captured;
    tap_reset();
    tap_shift(1'b0, 32, 64'd0, captured);
    check_equal("TAP IDCODE after reset", captured[31:0], JTAG_IDCODE);
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 8, 64'hA5, captured);
    check_equal("TAP BYPASS", captured[7:0], 8'h4A);
    tap_instruction(4'b0101);
    tap_shift(1'b0, 8, 64'h3C, captured);
    check_equal("TAP unknown instruction as BYPASS", captured[7:0], 8'h78);
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, 32, 64'd0, captured);
    check_equal("TAP IDCODE", captured[31:0], JTAG_IDCODE);
  endtask

  // Every instruction code, its data register by length and capture, the
  // Pause states, and the ways back to IDCODE. BIST is only captured here,
  // since an update with bit 0 high would start a run.
  task automatic tap_walk();
    localparam logic [63:0] PATTERN = 64'h0000_0003_96E1_5A3D;
    logic [63:0] captured;
    logic [63:0] pattern;
    int length;
    bit unused;
    for (int code = 0; code < 16; code++) begin
      length = code == int'(IR_IDCODE) ? 32 : code == int'(IR_BIST) ? 14 : 1;
      pattern = PATTERN & ((64'd1 << (length + 2)) - 1);
      if (code == int'(IR_BIST)) pattern[2] = 1'b0;
      if (code == int'(IR_IDCODE)) begin
        tap_shift_paused(1'b1, 4, 64'(code), 1, captured);
        check_equal("TAP instruction capture through Pause-IR", captured[3:0], 4'b0001);
        tap_shift_paused(1'b0, length + 2, pattern, 12, captured);
      end else begin
        tap_instruction(4'(code));
        tap_shift(1'b0, length + 2, pattern, captured);
      end
      check_equal($sformatf("TAP instruction %04b data register length", code), captured[length +: 2], pattern[1:0]);
      if (code == int'(IR_IDCODE)) begin
        check_equal("TAP IDCODE through Pause-DR", captured[31:0], JTAG_IDCODE);
      end else if (code != int'(IR_BIST)) begin
        check_equal($sformatf("TAP instruction %04b captures BYPASS", code), captured[0], 0);
      end
    end

    // Capture-IR straight to Update-IR selects IDCODE
    tap_instruction(IR_BYPASS);
    tap_empty_scan(1'b1);
    tap_empty_scan(1'b0);
    tap_shift(1'b0, 32, 64'd0, captured);
    check_equal("TAP IDCODE after an empty instruction scan", captured[31:0], JTAG_IDCODE);

    // five TMS highs from Shift-DR reach Test-Logic-Reset
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b1, unused);
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b0, 32, 64'd0, captured);
    check_equal("TAP IDCODE after Test-Logic-Reset by TMS", captured[31:0], JTAG_IDCODE);
  endtask

  // sustained 64-QAM on all bands, locked at the reset thresholds
  task automatic test_sustained();
    longint symbols;
    int window;
    realtime from_ns;
    realtime to_ns;
    watchdog_cycles = 40000;
    load_case("sustained");
    for (int b = 0; b < NUM_BANDS; b++) begin
      setup_file(b);
      write_file_sets(b);
    end
    reg_expect(ADDR_LOCK_THRESH, LOCK_THRESH_RESET, "LOCK_THRESH");
    reg_expect(ADDR_UNLOCK_THRESH, UNLOCK_THRESH_RESET, "UNLOCK_THRESH");
    acquire(ALL_BANDS, 0, 20000);
    go_live(ALL_BANDS);
    check_first_window(ALL_BANDS, 4000);
    for (int b = 0; b < NUM_BANDS; b++) check_file_acquisition(b, 1'b0);
    wait_lock(ALL_BANDS, 8000);
    window = 2048;
    window_of(window, symbols, from_ns, to_ns);
    $display("FIGURE lane_gbps %0.2f", real'(6 * symbols) / (real'(window) * period_ns));
    $display("FIGURE power_from_ns %0.2f", from_ns);
    $display("FIGURE power_to_ns %0.2f", to_ns);
    check_exact_count(ALL_BANDS, 1024);
    check_bits(ALL_BANDS, 2000);
  endtask

  // 16-QAM acquisition against the model
  task automatic test_acq16();
    int mask;
    watchdog_cycles = 40000;
    load_case("acq16");
    mask = 0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (has_expect[b]) begin
        mask |= 1 << b;
        setup_file(b);
        write_file_sets(b);
      end
    end
    if (mask == 0) fail("acq16: no band in the case file");
    reg_write(ADDR_LOCK_THRESH, expected(1, AT_LOCK));
    reg_write(ADDR_UNLOCK_THRESH, expected(1, AT_UNLOCK));
    acquire(mask, 0, 30000);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) check_file_acquisition(b, 1'b1);
    end
    go_live(mask);
    check_first_window(mask, 4000);
    wait_cycles(600);
    check_exact_count(mask, 1024);
    check_bits(mask, 1000);
  endtask

  // four quarter turns of the channel, undone by MODE.quadrant
  task automatic test_quadrant();
    longint symbols;
    realtime from_ns;
    realtime to_ns;
    watchdog_cycles = 30000;
    for (int b = 0; b < 4; b++) setup_clean(b, 1'b0, b, 1, 1'b0);
    setup_clean(4, 1'b1, 1, 1, 1'b0);
    setup_clean(5, 1'b1, 3, 2, 1'b0);
    acquire(ALL_BANDS, 0, 20000);
    for (int b = 0; b < NUM_BANDS; b++) check_clean_acquisition(b, b == 5 ? 2 : 1, source_qam16[b]);
    go_live(ALL_BANDS);
    wait_lock(ALL_BANDS, 6000);
    window_of(512, symbols, from_ns, to_ns);
    check_exact_count(ALL_BANDS, 1000);
    check_bits(ALL_BANDS, 1000);
  endtask

  // no lock on windows inside the replay
  task automatic test_lockreplay();
    logic [31:0] status;
    logic [31:0] lock;
    int start;
    watchdog_cycles = 40000;
    for (int b = 0; b < NUM_BANDS; b++) setup_clean(b, b[0], 0, 4, 1'b0);
    reg_write(ADDR_LOCK_THRESH, 32'h0000_1000);
    for (int b = 0; b < NUM_BANDS; b++) begin
      live[b] = 1'b0;
      capture_symbols[b] = 0;
      source[b] = SOURCE_IDLE;
    end
    reg_write(ADDR_ACQ_START, ALL_BANDS);
    poll_step(ALL_BANDS, 1, 6000);
    for (int b = 0; b < NUM_BANDS; b++) begin
      send_count[b] = 0;
      file_stop[b] = 1024;
      source[b] = SOURCE_CLEAN;
    end
    start = int'(cycle);
    do begin
      reg_read(ADDR_ACQ_STATUS, status);
      reg_read(ADDR_LOCK_STATUS, lock);
      if (lock != 0 && (status[13:8] != 6'h3F)) fail($sformatf("LOCK_STATUS %08h during acquisition", lock));
      if (int'(cycle) - start > 30000) begin
        fail("acquisition with four passes not done");
        break;
      end
    end while (status[13:8] != 6'h3F);
    for (int b = 0; b < NUM_BANDS; b++) check_clean_acquisition(b, 4, source_qam16[b]);
    go_live(ALL_BANDS);
    wait_lock(ALL_BANDS, 6000);
    wait_cycles(300);
    check_exact_count(ALL_BANDS, 500);
    check_bits(ALL_BANDS, 300);
  endtask

  // one band without input, one with too few symbols for a true low sum
  task automatic test_noinput();
    logic [31:0] value;
    logic [31:0] status;
    logic [5:0] waiting;
    int start;
    watchdog_cycles = 30000;
    load_case("noinput");
    if (!has_expect[5]) fail("noinput: no case for band 5");
    for (int b = 1; b < 5; b++) setup_clean(b, 1'b0, 0, 1, 1'b0);
    silent[0] = 1'b1;
    ignore_llr[5] = 1'b1;
    reg_write(band_addr(5, BAND_MODE), expected(5, AT_MODE));
    reg_write(ADDR_LOCK_THRESH, expected(5, AT_LOCK));
    reg_write(ADDR_UNLOCK_THRESH, expected(5, AT_UNLOCK));
    has_expect[5] = 1'b0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      live[b] = 1'b0;
      capture_symbols[b] = 0;
      source[b] = SOURCE_IDLE;
    end
    reg_write(ADDR_ACQ_START, ALL_BANDS);
    poll_step(ALL_BANDS, 1, 6000);
    for (int b = 1; b < 5; b++) begin
      send_count[b] = 0;
      file_stop[b] = 1024;
      source[b] = SOURCE_CLEAN;
    end
    file_index[5] = 0;
    file_stop[5] = 0;
    source[5] = SOURCE_FILE;

    // Bands 1 to 4 resume before band 5 ends its longer capture. Each gets
    // its live input as soon as it reads acquired, since its first loss
    // window starts at its RESUME.
    waiting = 6'h1E;
    start = int'(cycle);
    do begin
      reg_read(ADDR_ACQ_STATUS, status);
      for (int b = 1; b < 5; b++) begin
        if (waiting[b] && status[8 + b]) begin
          go_live(1 << b);
          waiting[b] = 1'b0;
        end
      end
      if (int'(cycle) - start > 20000) begin
        fail($sformatf("acquisition of all bands not done: ACQ_STATUS %08h", status));
        break;
      end
    end while (status[13:8] != 6'h3F);
    check_equal("ACQ_STATUS loss of input", status[21:16], 6'h01);
    reg_read(band_addr(0, BAND_STATUS), value);
    check_equal("band 0 STATUS loss of input", value[5], 1);
    for (int b = 1; b < 5; b++) check_clean_acquisition(b, 1, 1'b0);
    wait_lock(6'h1E, 6000);
    start = int'(cycle);
    while (int'(cycle) - start < 6000) begin
      reg_read(ADDR_LOCK_STATUS, value);
      if (value[0] || value[5]) fail($sformatf("LOCK_STATUS %08h: a band without enough input locked", value));
      if (value[4:1] != 4'hF) fail($sformatf("LOCK_STATUS %08h: a band with input lost lock", value));
      wait_cycles(200);
    end
    reg_read(ADDR_MSE + 12'd5, value);
    if (value < expected(5, AT_LOCK)) fail($sformatf("band 5 live window sum %0h is not above the lock threshold", value));
    reg_read(ADDR_ACQ_STATUS, status);
    check_equal("ACQ_STATUS loss of input at the end", status[21:16], 6'h01);
    reg_read(band_addr(0, BAND_STATUS), value);
    check_equal("band 0 STATUS loss of input at the end", value[5], 1);
    for (int b = 1; b < NUM_BANDS; b++) begin
      reg_read(band_addr(b, BAND_STATUS), value);
      check_equal($sformatf("band %0d STATUS live, loss and step at the end", b), {value[7], value[5], value[2:0]}, 5'b10_100);
    end
    check_bits(6'h1E, 2000);
  endtask

  // memory BIST, clean or with a stuck bit in one SRAM
  task automatic test_bist();
    logic [11:0] fail_mask;
    logic [63:0] captured;
    watchdog_cycles = 20000;
    bist_expected_mask(fail_mask);
    tap_basics();
    fork
      tap_walk();
      begin
        reset_values();
        register_map_edges();
        run_bist(1'b0, fail_mask);
      end
    join
    run_bist(1'b1, fail_mask);
    tap_instruction(IR_BIST);
    tap_shift(1'b0, 14, 64'd0, captured);
    check_equal("TAP BIST register", captured[13:0], {fail_mask, 2'b10});
    if (fail_mask != 0) bist_core_reset(fail_mask);
    else begin
      bist_start_ignored();
      bist_starts_meet();
    end
  endtask

  // Starts from the TAP and the register port that meet a few core cycles
  // apart at the start of a run. Each pair must give one run that clears the
  // last run's done in its first March cycle, two cycles after the first
  // start. The core clock runs at about the register clock's period while
  // the two starts cross, so that each step of one reg_clk period moves the
  // register start by at most one core cycle against the TAP's, and the
  // steps meet every distance within a few cycles. +meet_first_ns and
  // +meet_steps set the window. In the window below the register start lands
  // in the run's first March cycle at 164 ns.
  localparam real MEET_PERIOD_NS = 4.1;
  localparam real MEET_FIRST_NS = 160.0;
  localparam int MEET_STEPS = 6;

  task automatic bist_starts_meet();
    logic [31:0] value;
    logic [63:0] captured;
    real core_period_ns;
    real first_ns;
    int steps;
    longint start;
    first_ns = MEET_FIRST_NS;
    steps = MEET_STEPS;
    void'($value$plusargs("meet_first_ns=%f", first_ns));
    void'($value$plusargs("meet_steps=%d", steps));
    watchdog_cycles = cycle + longint'(steps) * (MARCH_OPERATIONS + 800) + 2000;
    core_period_ns = period_ns;
    for (int step = 0; step < steps; step++) begin
      reg_expect(ADDR_BIST_CTRL, 32'h0000_0002, $sformatf("BIST_CTRL before starts that meet, step %0d", step));
      period_ns = MEET_PERIOD_NS;
      @(posedge tck);
      fork
        tap_shift(1'b0, 14, 64'd1, captured);
        begin
          #(first_ns + 4.0 * real'(step));
          reg_write(ADDR_BIST_CTRL, 32'd1);
        end
      join
      wait_cycles(8);
      period_ns = core_period_ns;
      start = cycle;
      reg_read(ADDR_BIST_CTRL, value);
      $display("MEET step %0d (register start %0.1f ns after the TAP's first edge): BIST_CTRL %0h", step, first_ns + 4.0 * real'(step), value);
      check_equal($sformatf("BIST_CTRL in the March after starts that meet, step %0d", step), value, 32'h0000_0001);
      do begin
        reg_read(ADDR_BIST_CTRL, value);
        if (cycle - start > MARCH_OPERATIONS + BIST_RETURN_CYCLES + 100) begin
          fail($sformatf("BIST after starts that meet not done, step %0d", step));
          return;
        end
      end while (!value[1] || value[0]);
      check_equal($sformatf("BIST_CTRL after starts that meet, step %0d", step), value, 32'h0000_0002);
    end
  endtask

  // Starts from the register port and the TAP during the March are ignored.
  // One run ends BIST_RETURN_CYCLES after the March, and a restart would end
  // about one March later, so the limit allows only for polling latency.
  task automatic bist_start_ignored();
    logic [31:0] value;
    logic [63:0] captured;
    longint start;
    reg_write(ADDR_BIST_CTRL, 32'd1);
    start = reg_ack_cycle;
    wait_cycles(300);
    reg_expect(ADDR_BIST_CTRL, 32'd1, "BIST_CTRL in the March");

    // second starts
    reg_write(ADDR_BIST_CTRL, 32'd1);
    tap_shift(1'b0, 14, 64'd1, captured);
    if (cycle - start > MARCH_OPERATIONS - 500) fail($sformatf("second BIST start %0d cycles after the first, not inside the March", cycle - start));

    do begin
      reg_read(ADDR_BIST_CTRL, value);
      if (cycle - start > MARCH_OPERATIONS + BIST_RETURN_CYCLES + 100) begin
        fail($sformatf("BIST started again during the March: busy %0d done %0d %0d cycles after the first start", value[0], value[1], cycle - start));
        return;
      end
    end while (!value[1] || value[0]);
    check_equal("BIST_CTRL after the run with a second start", value, 32'h0000_0002);
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after the run with a second start");
  endtask

  // A core reset after a failing run clears the result. The capture taken
  // while the reset and its drain are under way may still show the run, but
  // only as busy 0 and done 1 with the whole fail vector.
  task automatic bist_core_reset(logic [11:0] fail_mask);
    logic [63:0] captured;
    fork
      begin
        core_reset_pulse(12);
        wait_cycles(CORE_DRAIN_CYCLES + 2 * NUM_BANDS);
      end
      tap_shift(1'b0, 14, 64'd0, captured);
    join
    if ($isunknown(captured[13:0]) || captured[0] || (captured[1] && captured[13:2] != fail_mask)) begin
      fail($sformatf("TAP BIST register %014b during the core reset", captured[13:0]));
    end

    reg_expect(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL after the core reset");
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after the core reset");
    tap_shift(1'b0, 14, 64'd0, captured);
    check_equal("TAP BIST register after the core reset", captured[13:0], 14'd0);
  endtask

  task automatic register_map_edges();
    reg_expect(12'h0FF, 32'd0, "unmapped top register");
    reg_write(12'h0FF, 32'hFFFF_FFFF);
    reg_expect(12'h0FF, 32'd0, "unmapped top register after a write");
    reg_expect(12'h7A0, 32'd0, "unmapped block");
    reg_write(band_addr(2, 8'h3F), 32'h1234_5678);
    reg_expect(band_addr(2, 8'h3F), 32'd0, "band 2 register 3F");
    reg_write(band_addr(3, BAND_TAP), 32'h0000_0400);
    reg_expect(band_addr(3, BAND_TAP), 32'd0, "band 3 TAP_0 after a write");
    reg_write(band_addr(4, BAND_START + 8'd7), 32'h0000_0400);
    reg_expect(band_addr(4, BAND_START + 8'd7), NUM_TAPS > 7 ? 32'h0000_0400 : 32'd0, "band 4 START_0_7");
    reg_write(ADDR_LOCK_THRESH, 32'h0001_2345);
    reg_expect(ADDR_LOCK_THRESH, 32'h0001_2345, "LOCK_THRESH");
    reg_write(band_addr(1, BAND_MODE), 32'h0000_003F);
    reg_expect(band_addr(1, BAND_MODE), 32'h0000_003F, "band 1 MODE");
  endtask

  // power workload: short trials on maximum-toggle samples in every band
  task automatic test_virus();
    logic [31:0] value;
    int first_window [NUM_BANDS];
    bit low_reported [NUM_BANDS];
    bit model_reported [NUM_BANDS];
    int start;
    // the 126 starting-set writes take about 8,600 cycles
    watchdog_cycles = 20000;
    load_case("virus", 1'b0);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (!has_expect[b]) fail($sformatf("virus: no case for band %0d", b));
      reg_write(band_addr(b, BAND_MODE), expected(b, AT_MODE));
      write_file_sets(b);
      first_window[b] = -1;
      low_reported[b] = 1'b0;
      model_reported[b] = 1'b0;
    end

    // The generators start with the capture, so each band holds the block that the model replays.
    reg_write(ADDR_ACQ_START, ALL_BANDS);
    poll_step(ALL_BANDS, 1, 6000);
    for (int b = 0; b < NUM_BANDS; b++) source[b] = SOURCE_VIRUS;
    poll_step(ALL_BANDS, 2, 3000);
    wait_cycles(2 * DRAIN_CYCLES);

    // window sums of the first trial
    $display("FIGURE power_from_ns %0.2f", $realtime);
    start = int'(cycle);
    while (int'(cycle) - start < VIRUS_SPAN_CYCLES) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        reg_read(band_addr(b, BAND_WINDOW), value);
        if (value != 0) begin
          if (first_window[b] < 0) first_window[b] = int'(cycle) - start;
          if (!low_reported[b] && value < expected(b, AT_FLOOR)) begin
            low_reported[b] = 1'b1;
            fail($sformatf("band %0d: window sum %0d fell below %0d, half its acquisition level", b, value, expected(b, AT_FLOOR)));
          end
          if (!model_reported[b] && value != expected(b, AT_WINDOWS)) begin
            model_reported[b] = 1'b1;
            fail($sformatf("band %0d: window sum %0d, the model gives %0d for short trials of set 0", b, value, expected(b, AT_WINDOWS)));
          end
        end
      end
    end
    $display("FIGURE power_to_ns %0.2f", $realtime);

    for (int b = 0; b < NUM_BANDS; b++) begin
      if (first_window[b] < 0) begin
        fail($sformatf("band %0d: no window sum in %0d cycles of replay", b, VIRUS_SPAN_CYCLES));
      end else if (first_window[b] > VIRUS_SPAN_CYCLES / 2) begin
        fail($sformatf("band %0d: first window sum %0d cycles into the span, too late for a second", b, first_window[b]));
      end
      reg_read(band_addr(b, BAND_STATUS), value);
      check_equal($sformatf("band %0d STATUS step after the span", b), value[2:0], STEP_TRIAL);
      if (toggle_cycles[b] < VIRUS_SPAN_CYCLES || toggle_short[b] != 0) begin
        fail($sformatf("band %0d: %0d of %0d cycles toggled under 75%% of the sample bits", b, toggle_short[b], toggle_cycles[b]));
      end
    end
  endtask

  // core reset in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    logic [63:0] captured;
    longint released;
    longint acknowledged;
    watchdog_cycles = 40000;
    setup_clean_all(1);
    bring_up_clean(ALL_BANDS, 1);

    // an access held through the reset, and a BIST request from the TAP
    tap_reset();
    fork
      begin
        reg_write(ADDR_LOCK_THRESH, 32'h0000_3000);
        acknowledged = cycle;
      end
      begin
        repeat (2) @(posedge reg_clk);
        stray_llr_allowed = 1'b1;
        for (int b = 0; b < NUM_BANDS; b++) live[b] = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        tap_instruction(IR_BIST);
        tap_shift(1'b0, 14, 64'd1, captured);
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
      end
    join
    if (acknowledged < released + CORE_DRAIN_CYCLES) begin
      fail($sformatf("access acknowledged %0d cycles after the core reset ended", acknowledged - released));
    end
    for (int b = 0; b < NUM_BANDS; b++) reset_checks(b);
    stray_llr_allowed = 1'b0;
    reg_expect(ADDR_LOCK_THRESH, 32'h0000_3000, "LOCK_THRESH written through the reset");
    reg_expect(ADDR_ACQ_STATUS, 32'd0, "ACQ_STATUS after reset");
    reg_expect(ADDR_LOCK_STATUS, 32'd0, "LOCK_STATUS after reset");
    for (int b = 0; b < NUM_BANDS; b += 3) begin
      reg_expect(band_addr(b, BAND_MODE), 32'd0, "MODE after reset");
      reg_expect(band_addr(b, BAND_STATUS), 32'd0, "STATUS after reset");
      reg_expect(band_addr(b, BAND_TAP + 8'(CENTRE)), 32'd0, "centre tap after reset");
      reg_expect(band_addr(b, BAND_COST), 32'd0, "COST0 after reset");
    end
    for (int b = 0; b < NUM_BANDS; b++) reg_expect(ADDR_MSE + 12'(b), 32'd0, "MSE after reset");
    run_bist_wait(1'b0);

    // an acquisition start in the first cycle after the reset
    @(negedge clk);
    rst_n = 1'b0;
    stray_llr_allowed = 1'b1;
    wait_cycles(12);
    @(negedge clk);
    rst_n = 1'b1;
    for (int b = 0; b < NUM_BANDS; b++) reset_checks(b);
    stray_llr_allowed = 1'b0;
    bring_up_clean(ALL_BANDS, 1);
    wait_cycles(200);
    check_exact_count(ALL_BANDS, 200);
  endtask

  // wait for a BIST run that was started elsewhere
  task automatic run_bist_wait(bit expect_fail);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      reg_read(ADDR_BIST_CTRL, value);
      if (cycle - start > 8000) begin
        fail($sformatf("BIST requested before the reset was not served: BIST_CTRL %08h", value));
        return;
      end
    end while (!value[1] || value[0]);
    check_equal("BIST fail after the reset", value[2], expect_fail);
  endtask

  // register port reset in mid-traffic
  task automatic test_reset_reg();
    logic [31:0] value;
    int latency;
    real core_period_ns;
    watchdog_cycles = 40000;
    setup_clean_all(1);
    bring_up_clean(ALL_BANDS, 1);
    source[5] = SOURCE_IDLE;
    live[5] = 1'b0;
    reg_read(ADDR_ID, value);
    latency = last_reg_cycles;

    // the core takes the write, the port is reset before it acknowledges
    @(posedge reg_clk);
    reg_we <= 1'b1;
    reg_addr <= ADDR_LOCK_THRESH;
    reg_wdata <= 32'h0000_1800;
    reg_req <= 1'b1;
    repeat (latency - 2) @(posedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    repeat (4) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high during the register port reset");
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // an access and an acquisition start in the first cycle after it
    fork
      acquire(6'h20, 0, 20000);
      begin
        repeat (2) begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b0) fail("reg_ack high after the register port reset");
        end
      end
    join
    check_clean_acquisition(5, 1, 1'b0);
    reg_expect(ADDR_LOCK_THRESH, 32'h0000_1800, "LOCK_THRESH written before the port reset");
    reg_read(ADDR_LOCK_STATUS, value);
    check_equal("bands 0 to 4 still locked", value[4:0], 5'h1F);
    go_live(6'h20);
    wait_lock(ALL_BANDS, 6000);
    wait_cycles(200);
    check_bits(6'h1F, 3000);

    // A band read cut off by a short port reset at several points of the
    // access. The core clock runs at 2.5 times its period here, so that the
    // core is still busy with the read when the port could take the next
    // request. The write raised right after each reset must wait for the
    // core to drop the read, then land.
    core_period_ns = period_ns;
    period_ns = 2.5 * core_period_ns;
    for (int cut = 3; cut <= 9; cut++) begin
      @(posedge reg_clk);
      reg_we <= 1'b0;
      reg_addr <= band_addr(cut % NUM_BANDS, BAND_START + 8'(CENTRE));
      reg_req <= 1'b1;
      repeat (cut) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      #1.0;
      reg_rst_n = 1'b1;
      @(posedge reg_clk);
      reg_write(ADDR_UNLOCK_THRESH, 32'h0000_5000 + 32'(cut));
      reg_expect(ADDR_UNLOCK_THRESH, 32'h0000_5000 + 32'(cut), $sformatf("UNLOCK_THRESH written after a band read cut off at %0d", cut));
    end
    period_ns = core_period_ns;
  endtask

  // TAP reset with its clock stopped
  task automatic test_reset_tap();
    logic [31:0] value;
    logic [63:0] captured;
    bit unused;
    watchdog_cycles = 40000;
    setup_clean_all(1);
    bring_up_clean(ALL_BANDS, 1);
    source[5] = SOURCE_IDLE;
    live[5] = 1'b0;

    // BIST started from the TAP runs to its end through the reset
    tap_reset();
    tap_instruction(IR_BIST);
    tap_shift(1'b0, 14, 64'd1, captured);
    wait_cycles(300);
    tap_reset_stopped();
    tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b0, 32, 64'd0, captured);
    check_equal("IDCODE after TAP reset", captured[31:0], JTAG_IDCODE);
    run_bist_wait(1'b0);
    wait_cycles(400);
    reg_expect(ADDR_BIST_CTRL, 32'h0000_0002, "BIST_CTRL after its end");

    // reset in the middle of an instruction shift
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_reset_stopped();
    source[2] = SOURCE_IDLE;
    live[2] = 1'b0;
    fork
      begin
        tap_step(1'b0, 1'b0, unused);
        tap_shift(1'b0, 32, 64'd0, captured);
        check_equal("IDCODE in the first access after TAP reset", captured[31:0], JTAG_IDCODE);
      end
      acquire_one_at_a_time(6'h24, 20000);
    join
    check_clean_acquisition(2, 1, 1'b0);
    check_clean_acquisition(5, 1, 1'b0);
    reg_read(ADDR_LOCK_STATUS, value);
    check_equal("bands 0, 1, 3 and 4 still locked", value[5:0] & 6'h1B, 6'h1B);
    wait_lock(ALL_BANDS, 6000);
    wait_cycles(200);
    check_bits(6'h1B, 3000);
    check_bits(6'h24, 1000);
  endtask

  // Bands of the mask in one-at-a-time mode, from the lowest up, while the
  // other bands stay live. Each queued band keeps its step until the one
  // before it has resumed, and each goes live as soon as it has. Read replies
  // with every bit high meet each capture on the westbound spine.
  task automatic acquire_one_at_a_time(int mask, int limit);
    logic [31:0] status;
    logic [31:0] value;
    logic [2:0] step_before [NUM_BANDS];
    int waiting;
    int other;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        live[b] = 1'b0;
        capture_symbols[b] = 0;
        source[b] = SOURCE_IDLE;
        reg_read(band_addr(b, BAND_STATUS), value);
        step_before[b] = value[2:0];
      end
    end
    other = 0;
    while (mask[other]) other++;
    write_set(other, 2, NUM_TAPS - 1, 32'hFFFF_FFFF);
    reg_write(ADDR_ACQ_START, 32'h100 | 32'(mask));
    reg_read(ADDR_ACQ_STATUS, status);
    check_equal("ACQ_STATUS acquiring after a one-at-a-time start", status[5:0], mask);
    check_equal("ACQ_STATUS acquired of the started bands", status[13:8] & mask, 0);
    check_equal("ACQ_STATUS loss of input of the started bands", status[21:16] & mask, 0);
    reg_read(ADDR_LOCK_STATUS, value);
    check_equal("LOCK_STATUS of the started bands", {value[13:8] & mask, value[5:0] & mask}, 0);
    waiting = mask;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        waiting &= ~(1 << b);
        poll_step(1 << b, 1, 6000);
        for (int later = b + 1; later < NUM_BANDS; later++) begin
          if (waiting[later]) begin
            reg_read(band_addr(later, BAND_STATUS), value);
            check_equal($sformatf("band %0d STATUS step while band %0d acquires", later, b), value[2:0], step_before[later]);
          end
        end
        send_count[b] = 0;
        file_stop[b] = 1024;
        source[b] = SOURCE_CLEAN;
        do begin
          reg_expect(band_addr(other, BAND_START + 8'(16 + NUM_TAPS - 1)), 32'hFFFF_FFFF, "START of a band outside the mask");
          reg_read(band_addr(b, BAND_STATUS), value);
        end while (value[2:0] == STEP_CAPTURE);
        wait_acquired(1 << b, limit, status);
        go_live(1 << b);
        check_equal($sformatf("ACQ_STATUS acquiring after band %0d", b), status[5:0], waiting);
        check_equal($sformatf("ACQ_STATUS loss of input of the started bands after band %0d", b), status[21:16] & mask, 0);
      end
    end
    write_set(other, 2, NUM_TAPS - 1, default_set_tap(2, NUM_TAPS - 1));
  endtask

  task automatic tap_reset_stopped();
    @(negedge tck);
    tck_enable = 1'b0;
    #20.0;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    #20.0;
    tck_enable = 1'b1;
    tms <= 1'b0;
  endtask

  // Core resets during a read of ID, with the register port running on. The
  // reset falls a set time after reg_req rises and stays low for two to seven
  // core cycles. Offsets are in half nanoseconds. From 13.5 to 21.5 ns the
  // reset lands while the acknowledge crosses back to the port, and we try
  // every length there; elsewhere the shortest and the longest.
  localparam int RESET_ACK_FROM = 27;
  localparam int RESET_ACK_TO = 43;
  localparam int RESET_ACK_OUTSIDE [12] = '{1, 8, 16, 20, 22, 24, 26, 44, 46, 48, 52, 60};
  localparam int RESET_ACK_SHORTEST = 2;
  localparam int RESET_ACK_LONGEST = 7;

  // The master launches its outputs 1 ns after the reg_clk edge, as a
  // registered master would, so the port takes reg_req on the next edge and
  // the offsets count from a rise that the port has not yet seen.
  localparam realtime RESET_ACK_LAUNCH_NS = 1.0;

  // One read with a reset in it. Every case starts with the core drained and
  // the port idle, and leaves them so, since the two reads after it complete
  // only after the drain. LOCK_THRESH is written first so that its read shows
  // the reset.
  task automatic reset_ack_case(int offset, int low_cycles, inout int at_once, inout int after_drain);
    logic [31:0] value;
    logic [31:0] unused;
    realtime requested_ns;
    realtime acknowledged_ns;
    realtime fell_ns;
    longint released;
    int accesses;
    int acknowledges;
    string what;
    string when;
    accesses = reg_accesses;
    acknowledges = reg_ack_rises;
    reg_access(1'b1, ADDR_LOCK_THRESH, 32'h0000_3000 + 32'(offset), unused, RESET_ACK_LAUNCH_NS);
    fork
      reg_read(ADDR_ID, value, RESET_ACK_LAUNCH_NS);
      begin
        @(posedge reg_req);
        requested_ns = $realtime;
        #(0.5 * real'(offset));
        fell_ns = $realtime;
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
      end
      begin
        @(posedge reg_req);
        @(posedge reg_ack);
        acknowledged_ns = $realtime;
      end
    join

    // An acknowledge before the drain's end carries the value read before the reset.
    if (reg_ack_cycle < released + CORE_DRAIN_CYCLES) begin
      what = "at once";
      at_once++;
    end else begin
      what = "after the drain";
      after_drain++;
    end
    when = $sformatf("rst_n low at %0.1f ns for %0d cycles", fell_ns - requested_ns, low_cycles);
    $display("RESETACK %s: reg_ack %0.1f ns after reg_req, %s, reg_rdata %08h", when, acknowledged_ns - requested_ns, what, value);
    if (value != CHIP_ID) begin
      fail($sformatf("reset_ack: read of ID with %s returned %08h, acknowledged %0.1f ns after reg_req",
                     when, value, acknowledged_ns - requested_ns));
    end

    // the next accesses
    reg_read(ADDR_ID, value, RESET_ACK_LAUNCH_NS);
    check_equal($sformatf("ID after a read with %s", when), value, CHIP_ID);
    reg_read(ADDR_LOCK_THRESH, value, RESET_ACK_LAUNCH_NS);
    check_equal($sformatf("LOCK_THRESH after a read with %s", when), value, LOCK_THRESH_RESET);
    if (reg_ack_rises - acknowledges != reg_accesses - accesses) begin
      fail($sformatf("reset_ack: %0d rises of reg_ack for %0d accesses around a read with %s",
                     reg_ack_rises - acknowledges, reg_accesses - accesses, when));
    end
  endtask

  task automatic test_reset_ack();
    int at_once;
    int after_drain;
    watchdog_cycles = cycle + 60000;
    at_once = 0;
    after_drain = 0;
    for (int offset = RESET_ACK_FROM; offset <= RESET_ACK_TO; offset++) begin
      for (int low_cycles = RESET_ACK_SHORTEST; low_cycles <= RESET_ACK_LONGEST; low_cycles++) begin
        reset_ack_case(offset, low_cycles, at_once, after_drain);
      end
    end
    foreach (RESET_ACK_OUTSIDE[i]) begin
      reset_ack_case(RESET_ACK_OUTSIDE[i], RESET_ACK_SHORTEST, at_once, after_drain);
      reset_ack_case(RESET_ACK_OUTSIDE[i], RESET_ACK_LONGEST, at_once, after_drain);
    end
    $display("RESETACK %0d reads: %0d acknowledged at once, %0d after the drain", at_once + after_drain, at_once, after_drain);
    if (at_once == 0 || after_drain == 0) begin
      fail($sformatf("reset_ack: %0d reads acknowledged at once and %0d after the drain, so the sweep missed one side",
                     at_once, after_drain));
    end
  endtask

  // Core resets around accesses that the core has taken. Every access must
  // be done once. One that reg_ack shows before the core leaves the drain
  // was done before the reset, which undoes it, and one acknowledged later
  // is done after the drain. The drain ends 24 cycles after the reset
  // synchronizer's second edge.
  localparam int RESET_ONCE_LOW_CYCLES = 3;
  localparam int RESET_ONCE_HELD = 6;
  localparam int RESET_ONCE_HOLD_CYCLES = 8;

  // The prompt master's sweep runs to 40 ns in steps of 2 ns. From 12 to
  // 18 ns the reset meets the core's acknowledge while the port's
  // synchronizer takes it, and we step by a quarter nanosecond there.
  localparam realtime RESET_ONCE_SWEEP_NS = 40.0;
  localparam realtime RESET_ONCE_STEP_NS = 2.0;
  localparam realtime RESET_ONCE_FINE_FROM_NS = 12.0;
  localparam realtime RESET_ONCE_FINE_TO_NS = 18.0;
  localparam realtime RESET_ONCE_FINE_STEP_NS = 0.25;

  task automatic reset_once_pulse(int low_cycles, output realtime drain_end_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    drain_end_ns = $realtime + real'(CORE_DRAIN_CYCLES) * period_ns;
  endtask

  // A threshold write of data or a BIST start with rst_n falling delay_ns
  // after the master sees reg_ack (held) or after reg_req rises (not held).
  // The register is read back after the drain. The first miss of a sweep
  // fails in full and later ones are listed, so that one sweep cannot use up
  // the failures of the others.
  task automatic reset_once_miss(string message, inout int misses);
    misses++;
    if (misses == 1) fail($sformatf("reset_once: %s", message));
    else $display("RESETONCE miss %0d: %s", misses, message);
  endtask

  task automatic reset_once_access(bit bist, logic [31:0] data, bit held, realtime delay_ns, output bit early,
                                   inout int misses);
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] expected_value;
    realtime requested_ns;
    realtime acknowledged_ns;
    realtime drain_end_ns;
    int accesses;
    int acknowledges;
    string what;
    string after_what;
    string register_name;
    accesses = reg_accesses;
    acknowledges = reg_ack_rises;
    fork
      reg_access(1'b1, bist ? ADDR_BIST_CTRL : ADDR_LOCK_THRESH, bist ? 32'd1 : data, unused,
                 RESET_ACK_LAUNCH_NS, held ? RESET_ONCE_HOLD_CYCLES : 0);
      begin
        @(posedge reg_req);
        requested_ns = $realtime;
        if (held) wait (reg_accesses != accesses);
        #(delay_ns);
        reset_once_pulse(RESET_ONCE_LOW_CYCLES, drain_end_ns);
      end
      begin
        @(posedge reg_req);
        @(posedge reg_ack);
        acknowledged_ns = $realtime;
      end
    join
    early = acknowledged_ns < drain_end_ns;

    // expected value, by the acknowledge against the drain's end
    if (bist) begin
      register_name = "BIST_CTRL";
      what = "BIST start";
      expected_value = early ? 32'd0 : 32'd1;
      reg_read(ADDR_BIST_CTRL, value, RESET_ACK_LAUNCH_NS);
    end else begin
      register_name = "LOCK_THRESH";
      what = $sformatf("LOCK_THRESH write of %08h", data);
      expected_value = early ? LOCK_THRESH_RESET : data;
      reg_read(ADDR_LOCK_THRESH, value, RESET_ACK_LAUNCH_NS);
    end
    if (held) after_what = "the master saw reg_ack";
    else after_what = "reg_req rose";
    what = $sformatf("%s with rst_n low %0.2f ns after %s: reg_ack at %0.1f ns, drain's end at %0.1f ns", what,
                     delay_ns, after_what, acknowledged_ns - requested_ns, drain_end_ns - requested_ns);
    if (verbose) $display("RESETONCE %s, read %08h", what, value);
    if (held && !early) reset_once_miss($sformatf("%s, acknowledged after the drain", what), misses);
    if (value != expected_value) begin
      reset_once_miss($sformatf("%s, %s read %08h, expected %08h", what, register_name, value, expected_value),
                      misses);
    end
    if (reg_ack_rises - acknowledges != reg_accesses - accesses) begin
      reset_once_miss($sformatf("%s, %0d rises of reg_ack for %0d accesses", what,
                                reg_ack_rises - acknowledges, reg_accesses - accesses), misses);
    end
  endtask

  // A BIST start from the TAP with rst_n falling fall_ns after the
  // Update-DR edge that raises the TAP's request. The shift takes 19 tck
  // edges and Update-DR is left on the last one.
  task automatic reset_once_tap(realtime fall_ns, int low_cycles);
    logic [63:0] captured;
    @(posedge tck);
    fork
      tap_shift(1'b0, 14, 64'd1, captured);
      begin
        repeat (17) @(posedge tck);
        #(2.0 * TCK_PERIOD_NS + fall_ns);
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(CORE_DRAIN_CYCLES + 60);
  endtask

  task automatic test_reset_once();
    logic [31:0] random;
    logic [31:0] data;
    realtime delay_ns;
    bit early;
    int misses;
    int accesses;
    int early_count [2];
    int late_count [2];
    string what;
    watchdog_cycles = cycle + 40000;
    random = 32'h2B6D_91C5;

    // master holding reg_req for 8 edges after reg_ack, reset just after it
    misses = 0;
    for (int repetition = 0; repetition < RESET_ONCE_HELD; repetition++) begin
      random = xorshift(random);
      data = random == LOCK_THRESH_RESET ? ~random : random;
      random = xorshift(random);
      delay_ns = 1.0 + 0.1 * real'(random % 11);
      reset_once_access(1'b0, data, 1'b1, delay_ns, early, misses);
      reset_once_access(1'b1, 32'd1, 1'b1, delay_ns, early, misses);
    end
    if (misses > 1) fail($sformatf("reset_once: %0d misses in %0d accesses of a master that holds reg_req",
                                   misses, 2 * RESET_ONCE_HELD));

    // prompt master, rst_n from 0 to 40 ns after reg_req
    misses = 0;
    accesses = 0;
    for (int kind = 0; kind < 2; kind++) begin
      early_count[kind] = 0;
      late_count[kind] = 0;
    end
    delay_ns = 0.0;
    while (delay_ns <= RESET_ONCE_SWEEP_NS) begin
      for (int kind = 0; kind < 2; kind++) begin
        random = xorshift(random);
        data = random == LOCK_THRESH_RESET ? ~random : random;
        reset_once_access(kind == 1, data, 1'b0, delay_ns, early, misses);
        accesses++;
        if (early) early_count[kind]++;
        else late_count[kind]++;
      end
      if (delay_ns >= RESET_ONCE_FINE_FROM_NS && delay_ns < RESET_ONCE_FINE_TO_NS) delay_ns += RESET_ONCE_FINE_STEP_NS;
      else delay_ns += RESET_ONCE_STEP_NS;
    end
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 1) what = "BIST starts";
      else what = "threshold writes";
      $display("RESETONCE %s: %0d acknowledged before the drain's end, %0d after it", what, early_count[kind],
               late_count[kind]);
      if (early_count[kind] == 0 || late_count[kind] == 0) begin
        fail($sformatf("reset_once: the sweep missed one side of the drain's end for the %s", what));
      end
    end
    if (misses > 1) fail($sformatf("reset_once: %0d misses in %0d accesses of a prompt master", misses, accesses));

    // BIST starts from the TAP
    core_reset_pulse(RESET_ONCE_LOW_CYCLES);
    wait_cycles(CORE_DRAIN_CYCLES + 2 * NUM_BANDS);
    reg_expect(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL before the TAP starts");
    tap_reset();
    tap_instruction(IR_BIST);
    reset_once_tap(4.0, RESET_ONCE_LOW_CYCLES);
    reg_expect(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL after a TAP start taken before a core reset");
    reset_once_tap(-5.0, 14);
    reg_expect(ADDR_BIST_CTRL, 32'd1, "BIST_CTRL after a TAP start during a core reset");
    reset_once_tap(-14.0, RESET_ONCE_LOW_CYCLES);
    run_bist_wait(1'b0);
  endtask

  // register collisions and westbound traffic
  task automatic test_collide();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] collide_set [8];
    logic [63:0] captured;
    longint start;
    longint released;
    int start_cycle;
    watchdog_cycles = 45000;
    load_case("sustained");
    for (int i = 0; i < NUM_BANDS * EXPECT_WORDS; i++) override_mem[i] = '0;
    $readmemh("tests/cases/collide_expect.mem", override_mem);
    if (override_mem[2 * EXPECT_WORDS] != expected(2, 0)) fail("collide: no case for band 2");
    for (int i = 0; i < EXPECT_WORDS; i++) expect_mem[2 * EXPECT_WORDS + i] = override_mem[2 * EXPECT_WORDS + i];
    for (int b = 0; b < NUM_BANDS; b++) begin
      setup_file(b);
      if (b != 2) write_file_sets(b);
    end
    reg_write(ADDR_LOCK_THRESH, expected(0, AT_LOCK));
    reg_write(ADDR_UNLOCK_THRESH, expected(0, AT_UNLOCK));
    for (int k = 0; k < 8; k++) collide_set[k] = expected(2, AT_SETS + 16 + k);

    // start sets written during the capture and after the first trial's load
    for (int b = 0; b < NUM_BANDS; b++) begin
      live[b] = 1'b0;
      source[b] = SOURCE_IDLE;
    end
    reg_write(ADDR_ACQ_START, ALL_BANDS);
    poll_step(ALL_BANDS, 1, 6000);
    for (int b = 0; b < NUM_BANDS; b++) begin
      send_count[b] = 0;
      file_stop[b] = 1024;
      file_index[b] = 0;
      source[b] = SOURCE_FILE;
    end
    for (int k = 0; k < NUM_TAPS; k++) write_set(2, 2, k, collide_set[k]);
    reg_read(band_addr(2, BAND_STATUS), value);
    check_equal("band 2 still capturing after the set write", value[2:0], 1);
    reg_expect(band_addr(2, BAND_START + 8'(16 + CENTRE)), collide_set[CENTRE], "band 2 START_2 read back");
    wait_cycles(1500);
    reg_write(ADDR_ACQ_START, 32'd1);
    write_set(3, 0, CENTRE, 32'h0100_0F00);

    // read replies against step-done messages of the trials
    start_cycle = int'(cycle);
    do begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        reg_read(band_addr(b, BAND_MODE), value);
        check_equal($sformatf("band %0d MODE during acquisition", b), value, expected(b, AT_MODE));
      end
      reg_expect(band_addr(3, BAND_START + 8'(CENTRE)), 32'h0100_0F00, "band 3 START_0 read back");
      reg_read(ADDR_ACQ_STATUS, status);
      if (int'(cycle) - start_cycle > 20000) begin
        fail("acquisition not done");
        break;
      end
    end while (status[13:8] != 6'h3F);

    // live windows of two bands against loss messages of the other four
    go_live(6'h05);
    check_first_window(6'h05, 4000);
    for (int b = 0; b < NUM_BANDS; b++) check_file_acquisition(b, 1'b0);
    start_cycle = int'(cycle);
    while (int'(cycle) - start_cycle < 2500) begin
      for (int b = 0; b < NUM_BANDS; b++) reg_read(band_addr(b, BAND_WINDOW), value);
    end
    reg_read(ADDR_ACQ_STATUS, status);
    check_equal("ACQ_STATUS loss of input", status[21:16], 6'h3A);
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_read(band_addr(b, BAND_STATUS), value);
      check_equal($sformatf("band %0d STATUS loss of input", b), value[5], b != 0 && b != 2);
    end
    check_bits(6'h05, 2000);

    // BIST started from the TAP and the register port together
    tap_reset();
    tap_instruction(IR_BIST);
    start = cycle;
    fork
      tap_shift(1'b0, 14, 64'd1, captured);
      begin
        #100.0;
        reg_write(ADDR_BIST_CTRL, 32'd1);
      end
    join
    run_bist_wait(1'b0);
    if (cycle - start > MARCH_OPERATIONS + 600) fail($sformatf("two BIST starts took %0d cycles", cycle - start));
    wait_cycles(400);
    reg_expect(ADDR_BIST_CTRL, 32'h0000_0002, "BIST_CTRL after one run");

    // an access during the core reset
    stray_llr_allowed = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        reg_write(ADDR_UNLOCK_THRESH, 32'h0000_7000);
        start = cycle;
      end
      begin
        wait_cycles(40);
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
      end
    join
    if (start < released + CORE_DRAIN_CYCLES) fail("access acknowledged during the core reset or its drain");
    reg_expect(ADDR_UNLOCK_THRESH, 32'h0000_7000, "UNLOCK_THRESH written during the core reset");
  endtask

  // Live window sums against the step command and the loss message that meet
  // them in the band, in every band at once. Clean symbols with the I rail 3
  // above its level keep the blind error at zero and give each window a sum
  // well above zero.
  task automatic test_windows();
    // A symbol's error power closes its window 10 cycles after the band has
    // counted the symbol for loss of input.
    localparam int WINDOW_LAG = 10;
    // The port raises its request level two register clock edges after
    // reg_req. Band 0 takes the step command 8 core cycles after the core
    // edge that follows, each band further east 2 cycles later, and its
    // demapper drops the symbols that entered fewer than 8 cycles before.
    localparam int REQUEST_EDGES = 2;
    localparam int COMMAND_LAG = 8;
    localparam int DEMAP_LAG = 8;
    localparam int FIRST_PART = 768;
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF;
    logic [31:0] value;
    logic [31:0] window;
    logic [31:0] status;
    longint start;
    longint command [NUM_BANDS];
    longint resumed;
    longint last_end;
    int waiting;
    watchdog_cycles = cycle + 20000;
    for (int b = 0; b < NUM_BANDS; b++) begin
      ignore_llr[b] = 1'b1;
      clean_offset[b] = 3;
    end
    acquire(ALL_BANDS, 0, 20000);

    // A step command in the cycle that closes the first live window cuts the
    // window off, so no live sum is sent.
    start = cycle + 8;
    for (int b = 0; b < NUM_BANDS; b++) begin
      count_llr_from_now(b);
      timed_from[b] = start;
      timed_until[b] = NEVER;
      timed_gap_from[b] = start + WINDOW_SYMBOLS - 1;
      timed_gap_to[b] = NEVER;
      file_stop[b] = 0;
      source[b] = SOURCE_TIMED;
    end
    wait_cycles(WINDOW_SYMBOLS + 20);
    fork
      reg_write(ADDR_ACQ_START, ALL_BANDS);
      begin
        @(posedge reg_req);
        for (int b = 0; b < NUM_BANDS; b++) begin
          command[b] = cycle_at($realtime + REQUEST_EDGES * REG_PERIOD_NS) + COMMAND_LAG + 2 * b;
          timed_gap_to[b] = command[b] - 1 - WINDOW_LAG;
        end
      end
    join
    wait_cycles(40);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (llr_last[b] - LLR_LATENCY + DEMAP_LAG != command[b]) begin
        fail($sformatf("band %0d: step command %0d cycles off the close of its first live window",
                       b, llr_last[b] - LLR_LATENCY + DEMAP_LAG - command[b]));
      end
      reg_read(ADDR_MSE + 12'(b), value);
      check_equal($sformatf("band %0d MSE after a step command cut its first live window", b), value, 0);
      count_llr_from_now(b);
    end

    // The band resumes into the running stream. Its first live window takes
    // 768 symbols from its first loss window and 256 from the second, which
    // ends with a loss message in the cycle that the window closes.
    waiting = ALL_BANDS;
    last_end = 0;
    fork
      wait_acquired(ALL_BANDS, 20000, status);
      while (waiting != 0) begin
        @(posedge clk);
        for (int b = 0; b < NUM_BANDS; b++) begin
          if (waiting[b] && llr_seen[b] > 0) begin
            waiting[b] = 1'b0;
            resumed = llr_first[b] - LLR_LATENCY;
            timed_until[b] = resumed + 2 * LOI_WINDOW_CYCLES - WINDOW_LAG;
            timed_gap_from[b] = resumed + FIRST_PART;
            timed_gap_to[b] = timed_until[b] - (WINDOW_SYMBOLS - FIRST_PART);
            if (timed_until[b] > last_end) last_end = timed_until[b];
          end
        end
      end
    join
    while (cycle < last_end + WINDOW_LAG + 40) @(posedge clk);
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_read(band_addr(b, BAND_WINDOW), window);
      if (window == 0) fail($sformatf("band %0d: first live window sums to zero", b));
      reg_read(ADDR_MSE + 12'(b), value);
      check_equal($sformatf("band %0d MSE after a live window that closed with a loss message", b), value, window);
    end
    reg_read(ADDR_ACQ_STATUS, status);
    check_equal("ACQ_STATUS loss of input after 256 symbols in 1,024 cycles", status[21:16], ALL_BANDS);
  endtask

  // Carrier pull-in on impaired symbols, acquired at a carrier phase of up to
  // 40 degrees. Each change of the source is judged
  // 4,096 cycles on by lock and the last window sum, then over 2,048 cycles
  // by lock and the decoded bits at the quarter turn and lag found after the
  // first lock.
  localparam int PULLIN_FIRST_LOCK_CYCLES = 16384;
  localparam int PULLIN_SEARCH_CYCLES = 1024;
  localparam int PULLIN_SETTLE_CYCLES = 4096;
  localparam int PULLIN_HOLD_CYCLES = 2048;
  localparam int PULLIN_CHANGE_CYCLES = PULLIN_SETTLE_CYCLES + PULLIN_HOLD_CYCLES;
  localparam int PULLIN_HOLD_SYMBOLS = 1900;
  localparam logic [31:0] PULLIN_LOCK_THRESH = 32'h0000_4000;
  localparam logic [31:0] PULLIN_UNLOCK_THRESH = 32'h0000_8000;
  localparam real PULLIN_OFFSET_TURNS = 0.001;

  // the start sets make up for the source's gain of 0.75
  localparam int PULLIN_TAP = 5461;

  // carrier phase of each band's source from capture on, in degrees;
  // +capture=N sets every band's
  localparam int PULLIN_CAPTURE_DEGREES [NUM_BANDS] = '{0, 40, 30, -40, -30, 30};

  function automatic string band_label(int band);
    return $sformatf("band %0d %s", band, source_qam16[band] ? "16-QAM" : "64-QAM");
  endfunction

  // the falling edge after the counter reaches target
  task automatic wait_for_cycle(longint target);
    while (cycle < target) @(posedge clk);
    @(negedge clk);
  endtask

  // +steps=10,20 or another list of step sizes in degrees; the default holds
  // the stated pull-in of 30 degrees
  task automatic pullin_steps(output int steps[$], output bit valid);
    string text;
    int value;
    bit digits;
    steps = {};
    valid = 1'b1;
    if (!$value$plusargs("steps=%s", text)) begin
      steps = '{10, 20, 30};
      return;
    end
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        valid &= digits;
        steps.push_back(value);
        value = 0;
        digits = 1'b0;
      end else if (text[i] >= "0" && text[i] <= "9" && value < 1000) begin
        value = 10 * value + int'(text[i] - "0");
        digits = 1'b1;
      end else begin
        valid = 1'b0;
      end
    end
    if (!valid) fail($sformatf("+steps=%s is no list of step sizes in degrees", text));
  endtask

  // the turn and lag of the fewest wrong symbols since the counts were cleared
  function automatic void best_turn(int band, output int turn, output int lag);
    turn = 0;
    lag = 0;
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 4; l++) begin
        if (turn_errors[band][t][l] < turn_errors[band][turn][lag]) begin
          turn = t;
          lag = l;
        end
      end
    end
  endfunction

  task automatic test_pullin();
    int steps[$];
    bit valid;
    string change_name[$];
    real change_step[$];
    real change_frequency[$];
    int turn [NUM_BANDS];
    int lag [NUM_BANDS];
    int wrong [NUM_BANDS];
    int checked [NUM_BANDS];
    logic [31:0] mse;
    logic [31:0] value;
    longint first;
    string missed;
    bit capture_all;
    int capture_degrees;

    pullin_steps(steps, valid);
    if (!valid) return;
    capture_all = $value$plusargs("capture=%d", capture_degrees);
    foreach (steps[i]) begin
      change_name.push_back($sformatf("+%0d deg", steps[i]));
      change_step.push_back(real'(steps[i]) / 360.0);
      change_frequency.push_back(0.0);
      change_name.push_back($sformatf("-%0d deg", steps[i]));
      change_step.push_back(-real'(steps[i]) / 360.0);
      change_frequency.push_back(0.0);
    end
    change_name.push_back($sformatf("offset +%0.3f turn", PULLIN_OFFSET_TURNS));
    change_name.push_back("offset 0 turn");
    change_name.push_back($sformatf("offset -%0.3f turn", PULLIN_OFFSET_TURNS));
    change_frequency.push_back(PULLIN_OFFSET_TURNS);
    change_frequency.push_back(0.0);
    change_frequency.push_back(-PULLIN_OFFSET_TURNS);
    for (int i = 0; i < 3; i++) change_step.push_back(0.0);
    watchdog_cycles = cycle + 30000 + longint'(change_name.size()) * PULLIN_CHANGE_CYCLES;

    // bands and thresholds
    for (int b = 0; b < NUM_BANDS; b++) begin
      source_qam16[b] = b[0];
      source_turn[b] = 0;
      demap_qam16[b] = b[0];
      demap_quadrant[b] = 0;
      impaired[b] = 1'b1;
      source_phase[b] = real'(capture_all ? capture_degrees : PULLIN_CAPTURE_DEGREES[b]) / 360.0;
      source_phase[b] -= $floor(source_phase[b]);
      reg_write(band_addr(b, BAND_MODE), mode_word(b[0], 1, 1'b0, 0));
      for (int set = 0; set < 3; set++) begin
        for (int k = 0; k < NUM_TAPS; k++) begin
          if (default_set_tap(set, k) != 0) write_set(b, set, k, 32'(PULLIN_TAP));
        end
      end
    end
    reg_write(ADDR_LOCK_THRESH, PULLIN_LOCK_THRESH);
    reg_write(ADDR_UNLOCK_THRESH, PULLIN_UNLOCK_THRESH);

    // first lock, then the quarter turn and lag as the decoder finds them
    acquire(ALL_BANDS, 0, 20000);
    go_live(ALL_BANDS);
    first = cycle;
    wait_lock(ALL_BANDS, PULLIN_FIRST_LOCK_CYCLES);
    reg_read(ADDR_LOCK_STATUS, value);
    $display("PULLIN LOCK_STATUS %08h %0d cycles after resume", value, cycle - first);
    for (int b = 0; b < NUM_BANDS; b++) clear_turn_counts(b);
    wait_cycles(PULLIN_SEARCH_CYCLES);
    for (int b = 0; b < NUM_BANDS; b++) begin
      best_turn(b, turn[b], lag[b]);
      wrong[b] = turn_errors[b][turn[b]][lag[b]];
      checked[b] = turn_checked[b];
    end
    missed = "";
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_read(ADDR_MSE + 12'(b), mse);
      $display("PULLIN %s first lock: turn %0d, lag %0d, MSE %0d, %0d of %0d wrong", band_label(b), turn[b], lag[b],
               mse, wrong[b], checked[b]);
      if (checked[b] < 1000 || 1000 * wrong[b] > checked[b]) missed = {missed, $sformatf(" %0d", b)};
    end
    if (missed != "") fail($sformatf("pullin first lock: decoded bits of bands%s differ from the transmitted ones", missed));

    // The source changes on a fixed schedule, beside the register reads of the checks.
    first = cycle + 8;
    fork
      for (int n = 0; n < change_name.size(); n++) begin
        wait_for_cycle(first + n * PULLIN_CHANGE_CYCLES);
        for (int b = 0; b < NUM_BANDS; b++) begin
          source_phase[b] += change_step[n];
          source_phase[b] -= $floor(source_phase[b]);
          source_frequency[b] = change_frequency[n];
        end
      end
      for (int n = 0; n < change_name.size(); n++) begin
        pullin_change(change_name[n], first + n * PULLIN_CHANGE_CYCLES, turn, lag);
      end
    join
  endtask

  task automatic pullin_change(string name, longint change_at, int turn [NUM_BANDS], int lag [NUM_BANDS]);
    logic [31:0] value;
    logic [31:0] lock;
    logic [31:0] mse [NUM_BANDS];
    bit settled [NUM_BANDS];
    bit held [NUM_BANDS];
    int wrong [NUM_BANDS][4];
    int checked [NUM_BANDS];
    int other;
    string text;
    string missed;

    // locked and settled
    wait_for_cycle(change_at + PULLIN_SETTLE_CYCLES);
    for (int b = 0; b < NUM_BANDS; b++) begin
      clear_turn_counts(b);
      held[b] = 1'b1;
    end
    reg_read(ADDR_LOCK_STATUS, lock);
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_read(ADDR_MSE + 12'(b), mse[b]);
      settled[b] = lock[b] && lock[8 + b];
    end
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_read(band_addr(b, BAND_STATUS), value);
      settled[b] &= value[7:6] == 2'b11 && value[2:0] == STEP_LIVE;
    end

    // held, with a last read just after the hold
    while (cycle + 100 < change_at + PULLIN_CHANGE_CYCLES) begin
      reg_read(ADDR_LOCK_STATUS, lock);
      for (int b = 0; b < NUM_BANDS; b++) held[b] &= lock[b] && lock[8 + b];
    end
    wait_for_cycle(change_at + PULLIN_CHANGE_CYCLES);
    for (int b = 0; b < NUM_BANDS; b++) begin
      checked[b] = turn_checked[b];
      for (int t = 0; t < 4; t++) wrong[b][t] = turn_errors[b][t][lag[b]];
    end
    reg_read(ADDR_LOCK_STATUS, lock);
    for (int b = 0; b < NUM_BANDS; b++) held[b] &= lock[b] && lock[8 + b];

    missed = "";
    for (int b = 0; b < NUM_BANDS; b++) begin
      text = settled[b] ? "locked" : "not locked in decision-directed mode";
      text = {text, $sformatf(", MSE %0d", mse[b])};
      if (mse[b] >= PULLIN_LOCK_THRESH) text = {text, " above the lock threshold"};
      if (!held[b]) text = {text, settled[b] ? ", lost lock" : ", unlocked in the hold"};
      text = {text, $sformatf(", %0d of %0d wrong", wrong[b][turn[b]], checked[b])};
      other = turn[b];
      for (int t = 0; t < 4; t++) if (wrong[b][t] < wrong[b][other]) other = t;
      if (other != turn[b] && 1000 * wrong[b][other] <= checked[b]) begin
        text = {text, $sformatf(", slipped to turn %0d (%0d wrong there)", other, wrong[b][other])};
      end
      if (checked[b] < PULLIN_HOLD_SYMBOLS) text = {text, ", too few symbols"};
      $display("PULLIN %s %s: %s", band_label(b), name, text);
      if (!settled[b] || mse[b] >= PULLIN_LOCK_THRESH || !held[b] || checked[b] < PULLIN_HOLD_SYMBOLS
          || 1000 * wrong[b][turn[b]] > checked[b]) begin
        missed = {missed, $sformatf(" %0d", b)};
      end
    end
    if (missed != "") fail($sformatf("pullin %s: bands%s missed", name, missed));
  endtask

  // 64-QAM acquisition from a carrier phase of 20 to 30 degrees in every
  // band, on Gaussian symbols at 0.78 of the nominal levels. The sources start
  // once every band is capturing and send a symbol in every cycle, so the
  // first symbol sent is the first captured. Each band must lock within
  // 16,384 symbols of it, as LOCK_STATUS reads at the register port. With
  // this seed, region boundaries fixed at the slicer's (release 2.0) leave
  // bands 0, 1 and 4 at a false gain, with window sums of 150,000 to 175,000.
  localparam real ACQ30_GAIN = 0.78;
  localparam int ACQ30_SYMBOLS = 16384;
  localparam logic [31:0] ACQ30_SEED = 32'hACE1_000A;
  localparam int ACQ30_DEGREES [NUM_BANDS] = '{30, -30, 26, -23, 28, -21};
  localparam int ACQ30_SNR_DB [NUM_BANDS] = '{33, 35, 34, 32, 36, 34};

  // 4,096 / 0.78
  localparam int ACQ30_TAP = 5251;

  task automatic test_acq30();
    logic [31:0] value;
    logic [31:0] mse;
    longint first;
    longint locked_after [NUM_BANDS];
    int waiting;
    string missed;
    string text;
    watchdog_cycles = cycle + 4 * ACQ30_SYMBOLS;

    // bands, starting sets and thresholds
    for (int b = 0; b < NUM_BANDS; b++) begin
      ignore_llr[b] = 1'b1;
      live[b] = 1'b0;
      source[b] = SOURCE_IDLE;
      reg_write(band_addr(b, BAND_MODE), mode_word(1'b0, 1, 1'b0, 0));
      for (int set = 0; set < 3; set++) begin
        for (int k = 0; k < NUM_TAPS; k++) begin
          if (default_set_tap(set, k) != 0) write_set(b, set, k, 32'(ACQ30_TAP));
        end
      end
    end
    reg_write(ADDR_LOCK_THRESH, PULLIN_LOCK_THRESH);
    reg_write(ADDR_UNLOCK_THRESH, PULLIN_UNLOCK_THRESH);

    // every band capturing, then all sources at once
    reg_write(ADDR_ACQ_START, ALL_BANDS);
    poll_step(ALL_BANDS, STEP_CAPTURE, 6000);
    @(negedge clk);
    first = cycle;
    for (int b = 0; b < NUM_BANDS; b++) begin
      gaussian_setup(b, ACQ30_GAIN, ACQ30_DEGREES[b], ACQ30_SNR_DB[b], ACQ30_SEED);
      count_llr_from_now(b);
      locked_after[b] = -1;
      source[b] = SOURCE_GAUSSIAN;
    end

    // A read counts when its acknowledge comes within the budget.
    waiting = ALL_BANDS;
    while (waiting != 0 && cycle - first < ACQ30_SYMBOLS) begin
      reg_read(ADDR_LOCK_STATUS, value);
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (waiting[b] && value[b] && reg_ack_cycle - first <= ACQ30_SYMBOLS) begin
          locked_after[b] = reg_ack_cycle - first;
          waiting[b] = 1'b0;
        end
      end
    end

    missed = "";
    for (int b = 0; b < NUM_BANDS; b++) begin
      reg_read(ADDR_MSE + 12'(b), mse);
      text = $sformatf("ACQ30 band %0d %s deg %0d dB:", b, signed_text(ACQ30_DEGREES[b]), ACQ30_SNR_DB[b]);
      for (int set = 0; set < 3; set++) begin
        reg_read(band_addr(b, BAND_COST + 8'(set)), value);
        text = {text, $sformatf(" COST%0d %0d", set, value)};
      end
      reg_read(band_addr(b, BAND_STATUS), value);
      text = {text, $sformatf(", best set %0d,", value[4:3])};
      if (locked_after[b] >= 0) begin
        text = {text, $sformatf(" locked %0d symbols after the first captured one", locked_after[b])};
      end else begin
        text = {text, $sformatf(" never locked in %0d symbols", ACQ30_SYMBOLS)};
        missed = {missed, $sformatf(" %0d", b)};
      end
      if (llr_seen[b] > 0) begin
        text = {text, $sformatf(", resumed at symbol %0d", llr_first[b] - LLR_LATENCY - 1 - first)};
      end else begin
        text = {text, ", never resumed"};
      end
      $display("%s, last live window sum (MSE_B%0d) %0d", text, b, mse);
    end
    if (missed != "") begin
      fail($sformatf("acq30: bands%s never locked within %0d symbols of their first captured symbol", missed, ACQ30_SYMBOLS));
    end
  endtask

  // Lock rule runs, on impaired 64-QAM in every band at the pullin run's
  // thresholds. This source's locked window sum lies close to the reset lock
  // threshold, so the reset values would not hold the bands in lock. The
  // checks see the design only at its ports, through the lock watch.
  localparam int T3_STEPS = 48;
  localparam int T3_STEP_WINDOWS = 4;
  localparam int T3_RISE_NOISE = 8;
  localparam int T3_RISE_SYMBOLS = 4 * WINDOW_SYMBOLS;
  localparam int T3_BURST_NOISE = 12;
  localparam int T3_BURST_SYMBOLS = 256;
  localparam int T3_BURST_OFFSET = 128;

  // allowance from the last symbol of a window to the lock unit's command
  localparam int T3_LATENCY = 64;

  // The widest span allowed from the request of one LOCK_STATUS read to the
  // acknowledge of the next. A decision-directed bit is seen to change at
  // most this late, so every bound below carries it once.
  localparam int T3_RESOLUTION = 256;

  // from a loss-of-input message to decision-directed off
  localparam int T3_LOSS_LATENCY = 16;

  task automatic t3_bring_up(int mask);
    watching = 1'b0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        source_qam16[b] = 1'b0;
        source_turn[b] = 0;
        demap_qam16[b] = 1'b0;
        demap_quadrant[b] = 0;
        impaired[b] = 1'b1;
        impaired_noise[b] = IMPAIRED_NOISE;
        source_phase[b] = 0.0;
        source_frequency[b] = 0.0;
        reg_write(band_addr(b, BAND_MODE), mode_word(1'b0, 1, 1'b0, 0));
        for (int set = 0; set < 3; set++) begin
          for (int k = 0; k < NUM_TAPS; k++) begin
            if (default_set_tap(set, k) != 0) write_set(b, set, k, 32'(PULLIN_TAP));
          end
        end
      end
    end
    reg_write(ADDR_LOCK_THRESH, PULLIN_LOCK_THRESH);
    reg_write(ADDR_UNLOCK_THRESH, PULLIN_UNLOCK_THRESH);
    acquire(mask, 0, 20000);
    go_live(mask);
    wait_lock(mask, PULLIN_FIRST_LOCK_CYCLES);
    reg_read(ADDR_UNLOCK_THRESH, watch_unlock_thresh);
    watch_start();
  endtask

  function automatic string signed_text(int value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  // windows read or missed by the lock watch
  task automatic t3_wait_windows(int band, int count, int limit);
    int start;
    start = int'(cycle);
    while (watch_windows[band] < count) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("band %0d: live window %0d did not arrive", band, count - 1));
        return;
      end
    end
  endtask

  function automatic int t3_window_cycles(int band);
    return valid_per_1024[band] == 1024 ? WINDOW_SYMBOLS : 2 * WINDOW_SYMBOLS;
  endfunction

  // Decision-directed offs counted from here, and the spacing of the reads.
  // We wait for a LOCK_STATUS read that starts here, since the read before
  // may have waited behind a test's own accesses.
  task automatic t3_mark(output int off_count [NUM_BANDS]);
    longint start;
    start = cycle;
    while (watching && (!watch_status_known || watch_status_request < start)) @(posedge clk);
    for (int b = 0; b < NUM_BANDS; b++) off_count[b] = watch_off_count[b];
    watch_gap = 0;
  endtask

  task automatic t3_polled(string what);
    if (!watching) begin
      fail($sformatf("%s: the lock watch is not running", what));
    end else if (watch_gap > T3_RESOLUTION) begin
      fail($sformatf("%s: LOCK_STATUS reads up to %0d cycles apart, more than %0d", what, watch_gap, T3_RESOLUTION));
    end
  endtask

  // A noise burst inside the next window but one of each band of the mask.
  // Each such window must read above UNLOCK_THRESH while locked, and we
  // return once it has been read, with the given number of windows after it.
  task automatic t3_burst(int mask, int after, output int window [NUM_BANDS]);
    int start [NUM_BANDS];
    int waiting;
    waiting = mask;
    for (int b = 0; b < NUM_BANDS; b++) begin
      window[b] = live_ordinal[b] / WINDOW_SYMBOLS + 2;
      start[b] = window[b] * WINDOW_SYMBOLS + T3_BURST_OFFSET;
    end
    while (waiting != 0) begin
      @(negedge clk);
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (waiting[b] && live_ordinal[b] == start[b]) impaired_noise[b] = T3_BURST_NOISE;
        if (waiting[b] && live_ordinal[b] == start[b] + T3_BURST_SYMBOLS) begin
          impaired_noise[b] = IMPAIRED_NOISE;
          waiting[b] = 1'b0;
        end
      end
    end
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b]) begin
        t3_wait_windows(b, window[b] + 1 + after, (2 + after) * t3_window_cycles(b) + T3_RESOLUTION);
        if (!window_above(b, window[b])) begin
          fail($sformatf("band %0d: burst window sum %s not above UNLOCK_THRESH while locked", b, window_text(b, window[b])));
        end
      end
    end
  endtask

  // no decision-directed off since the mark, and locked in LOCK_STATUS
  task automatic t3_held(int mask, int off_count [NUM_BANDS], string what);
    logic [31:0] value;
    t3_polled(what);
    reg_read(ADDR_LOCK_STATUS, value);
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (mask[b] && (watch_off_count[b] != off_count[b] || !value[b] || !value[8 + b])) begin
        fail($sformatf("band %0d: %s unlocked it: %0d decision-directed off, LOCK_STATUS %08h, windows %s",
                       b, what, watch_off_count[b] - off_count[b], value, window_text(b, watch_windows[b] - 1)));
      end
    end
  endtask

  // Carrier phase steps of 10, 11 and 12 degrees, 16 of each size, each at
  // its own offset in the window. Step n of a size lands 64 n symbols into
  // its window, plus 21 symbols per size, and every band takes eight steps
  // of alternate signs, four windows apart.
  task automatic test_t3step();
    int step_band [T3_STEPS];
    int step_degrees [T3_STEPS];
    int step_ordinal [T3_STEPS];
    int step_off [T3_STEPS];
    longint step_cycle [T3_STEPS];
    int taken [NUM_BANDS];
    int first_window [NUM_BANDS];
    int last_step [NUM_BANDS];
    int off_start [NUM_BANDS];
    int remaining;
    int band;
    int window;
    int event_index;
    int found;
    int unlocked;
    int lifted;
    int unread;
    int early;
    int first_of_size [3];
    string text;

    watchdog_cycles = cycle + 100000;
    t3_bring_up(ALL_BANDS);

    // schedule
    for (int b = 0; b < NUM_BANDS; b++) begin
      taken[b] = 0;
      last_step[b] = -1;
      first_window[b] = live_ordinal[b] / WINDOW_SYMBOLS + 2;
    end
    for (int size = 0; size < 3; size++) begin
      for (int m = 0; m < 16; m++) begin
        band = (m + 2 * size) % NUM_BANDS;
        step_band[16 * size + m] = band;
        step_degrees[16 * size + m] = (taken[band] % 2 == 0 ? 1 : -1) * (10 + size);
        step_ordinal[16 * size + m] = (first_window[band] + T3_STEP_WINDOWS * taken[band]) * WINDOW_SYMBOLS
                                      + 64 * m + 21 * size + 8;
        step_cycle[16 * size + m] = -1;
        step_off[16 * size + m] = -1;
        last_step[band] = 16 * size + m;
        taken[band]++;
      end
    end

    // steps
    t3_mark(off_start);
    watch_short_reads = 0;
    remaining = T3_STEPS;
    while (remaining > 0) begin
      @(negedge clk);
      for (int n = 0; n < T3_STEPS; n++) begin
        band = step_band[n];
        if (step_cycle[n] < 0 && live_ordinal[band] == step_ordinal[n]) begin
          source_phase[band] += real'(step_degrees[n]) / 360.0;
          source_phase[band] -= $floor(source_phase[band]);
          step_cycle[n] = cycle + 1;
          remaining--;
        end
      end
    end
    for (int b = 0; b < NUM_BANDS; b++) begin
      t3_wait_windows(b, step_ordinal[last_step[b]] / WINDOW_SYMBOLS + 3, 4 * WINDOW_SYMBOLS);
    end
    t3_polled("t3step");

    // each decision-directed off goes to the band's last step before it
    early = 0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      for (int k = off_start[b]; k < watch_off_count[b]; k++) begin
        event_index = k % WATCH_EVENTS;
        found = -1;
        for (int n = 0; n < T3_STEPS; n++) begin
          if (step_band[n] == b && step_cycle[n] <= watch_off_to[b][event_index]
              && (found < 0 || step_cycle[n] > step_cycle[found])) found = n;
        end
        if (found < 0) begin
          early++;
        end else if (step_off[found] < 0) begin
          step_off[found] = event_index;
        end
      end
    end

    // each step with its two windows
    unlocked = 0;
    lifted = 0;
    unread = 0;
    for (int size = 0; size < 3; size++) first_of_size[size] = -1;
    for (int n = 0; n < T3_STEPS; n++) begin
      band = step_band[n];
      window = step_ordinal[n] / WINDOW_SYMBOLS;
      text = $sformatf("band %0d %s deg at offset %0d (cycle %0d): windows %s and %s",
                       band, signed_text(step_degrees[n]), step_ordinal[n] % WINDOW_SYMBOLS, step_cycle[n],
                       window_text(band, window), window_text(band, window + 1));
      if (!window_known(band, window) || !window_known(band, window + 1)) unread++;
      if (window_above(band, window) || window_above(band, window + 1)) lifted++;
      if (step_off[n] >= 0) begin
        text = {text, $sformatf(", decision-directed off between cycles %0d and %0d",
                                watch_off_from[band][step_off[n]], watch_off_to[band][step_off[n]])};
        unlocked++;
        if (first_of_size[n / 16] < 0) first_of_size[n / 16] = n;
      end
      $display("T3STEP %s", text);
    end
    for (int size = 0; size < 3; size++) begin
      if (first_of_size[size] >= 0) begin
        band = step_band[first_of_size[size]];
        window = step_ordinal[first_of_size[size]] / WINDOW_SYMBOLS;
        fail($sformatf("t3step band %0d: a %s degree step at offset %0d unlocked it, windows %s and %s, decision-directed off between cycles %0d and %0d",
                       band, signed_text(step_degrees[first_of_size[size]]), step_ordinal[first_of_size[size]] % WINDOW_SYMBOLS,
                       window_text(band, window), window_text(band, window + 1),
                       watch_off_from[band][step_off[first_of_size[size]]], watch_off_to[band][step_off[first_of_size[size]]]));
      end
    end
    $display("T3STEP %0d of %0d steps lifted a window above UNLOCK_THRESH, %0d unlocked their band; LOCK_STATUS reads at most %0d cycles apart",
             lifted, T3_STEPS, unlocked, watch_gap);
    if (unread > 0) fail($sformatf("t3step: %0d steps with a window missing from the MSE reads", unread));
    if (lifted == 0) fail("t3step: no step lifted a window above UNLOCK_THRESH, so the rule went untried");
    if (unlocked > 0) fail($sformatf("t3step: %0d of %0d steps unlocked their band", unlocked, T3_STEPS));
    if (early > 0) fail($sformatf("t3step: %0d decision-directed offs before the first step", early));
    if (watch_short_reads > 0) begin
      fail($sformatf("t3step: %0d LOCK_STATUS reads not all locked, the first %08h at cycle %0d",
                     watch_short_reads, watch_short_value, watch_first_short));
    end
  endtask

  // A sustained rise, noise of -8 to 8 for four windows, in every band, with
  // bands 3 to 5 at 512 symbols in 1,024 cycles, the lowest rate that sends
  // no loss message. Each band must send decision-directed off on the second
  // live window in a row above the threshold, within three of its windows of
  // the rise, and on within two of its end. Then the review points: a band
  // start after a window above the threshold, loss of input, and a core
  // reset.
  localparam int T3_RISE_OFFSET [NUM_BANDS] = '{100, 800, 1000, 100, 800, 1000};

  task automatic test_t3rise();
    int rise_ordinal [NUM_BANDS];
    longint rise_cycle [NUM_BANDS];
    longint end_cycle [NUM_BANDS];
    int off_before [NUM_BANDS];
    int on_before [NUM_BANDS];
    int off_count [NUM_BANDS];
    int loss_count [NUM_BANDS];
    int window [NUM_BANDS];
    int first;
    int second;
    int waiting;
    int span;
    int offs;
    int off_bound;
    int on_bound;
    longint off_from;
    longint off_to;
    longint on_from;
    longint on_to;
    longint limit;
    longint start;
    logic [31:0] value;
    string text;

    watchdog_cycles = cycle + 200000;
    t3_bring_up(ALL_BANDS);
    for (int b = 3; b < NUM_BANDS; b++) valid_per_1024[b] = 512;

    // Rise. A band's symbol n entered in the cycle that its count reached n + 1.
    for (int b = 0; b < NUM_BANDS; b++) begin
      rise_ordinal[b] = (live_ordinal[b] / WINDOW_SYMBOLS + 2) * WINDOW_SYMBOLS + T3_RISE_OFFSET[b];
      rise_cycle[b] = -1;
      end_cycle[b] = -1;
      on_before[b] = watch_on_count[b];
    end
    t3_mark(off_before);
    waiting = ALL_BANDS;
    while (waiting != 0) begin
      @(negedge clk);
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (live_ordinal[b] == rise_ordinal[b] && impaired_noise[b] != T3_RISE_NOISE && rise_cycle[b] < 0) begin
          impaired_noise[b] = T3_RISE_NOISE;
        end
        if (live_ordinal[b] == rise_ordinal[b] + 1 && rise_cycle[b] < 0) rise_cycle[b] = cycle;
        if (waiting[b] && live_ordinal[b] == rise_ordinal[b] + T3_RISE_SYMBOLS) begin
          impaired_noise[b] = IMPAIRED_NOISE;
          end_cycle[b] = cycle;
          waiting[b] = 1'b0;
        end
      end
    end
    for (int b = 0; b < NUM_BANDS; b++) begin
      limit = end_cycle[b] + 2 * t3_window_cycles(b) + T3_LATENCY + T3_RESOLUTION;
      while (cycle < limit && !(watch_on_count[b] > on_before[b] && watch_on_to[b] > end_cycle[b])) @(posedge clk);
    end
    t3_polled("t3rise");

    for (int b = 0; b < NUM_BANDS; b++) begin
      span = t3_window_cycles(b);
      off_bound = 3 * span + T3_LATENCY + T3_RESOLUTION;
      on_bound = 2 * span + T3_LATENCY + T3_RESOLUTION;
      first = rise_ordinal[b] / WINDOW_SYMBOLS;
      offs = watch_off_count[b] - off_before[b];
      off_from = offs > 0 ? watch_off_from[b][off_before[b] % WATCH_EVENTS] : -1;
      off_to = offs > 0 ? watch_off_to[b][off_before[b] % WATCH_EVENTS] : -1;
      on_from = watch_on_count[b] > on_before[b] ? watch_on_from[b] : -1;
      on_to = watch_on_count[b] > on_before[b] ? watch_on_to[b] : -1;

      // the second live window in a row above the threshold while locked
      second = -1;
      for (int w = first + 1; w < watch_windows[b] && second < 0; w++) begin
        if (window_above(b, w - 1) && window_above(b, w)) second = w;
      end

      text = $sformatf("band %0d, %0d symbols in 1,024 cycles, rise at offset %0d: windows", b, valid_per_1024[b], T3_RISE_OFFSET[b]);
      for (int w = first; w < first + 6 && w < watch_windows[b]; w++) begin
        text = {text, $sformatf(" %s%s", window_text(b, w), window_above(b, w) ? "*" : "")};
      end
      text = {text, $sformatf("; decision-directed off %0d to %0d cycles after the rise (bound %0d), on %0d to %0d cycles after its end (bound %0d)",
                              off_from - rise_cycle[b], off_to - rise_cycle[b], off_bound,
                              on_from - end_cycle[b], on_to - end_cycle[b], on_bound)};
      if (second >= 0) text = {text, $sformatf("; second window above closed at %0d", watch_last_entry[b][second % WATCH_WINDOWS] - rise_cycle[b])};
      $display("T3RISE %s", text);

      if (offs != 1) begin
        fail($sformatf("band %0d: %0d decision-directed off in the rise, expected one", b, offs));
      end
      if (offs > 0 && (second < 0 || off_to < watch_last_entry[b][second % WATCH_WINDOWS])) begin
        fail($sformatf("band %0d: decision-directed off with no cause between cycles %0d and %0d, before any second live window in a row above UNLOCK_THRESH %0d",
                       b, off_from, off_to, watch_unlock_thresh));
      end else if (offs > 0 && off_from > watch_last_entry[b][second % WATCH_WINDOWS] + T3_LATENCY) begin
        fail($sformatf("band %0d: no decision-directed off within %0d cycles of the second live window in a row above UNLOCK_THRESH", b, T3_LATENCY));
      end
      if (off_to < 0 || off_to - rise_cycle[b] > off_bound) begin
        fail($sformatf("band %0d: no decision-directed off within %0d cycles of the rise", b, off_bound));
      end
      if (on_to < 0 || on_to <= end_cycle[b] || on_to - end_cycle[b] > on_bound) begin
        fail($sformatf("band %0d: no decision-directed on within %0d cycles of the end of the rise", b, on_bound));
      end
    end
    reg_read(ADDR_LOCK_STATUS, value);
    check_equal("LOCK_STATUS after the rise", value[13:0], 14'h3F3F);
    reg_read(ADDR_ACQ_STATUS, value);
    check_equal("ACQ_STATUS loss of input after the rise", value[21:16], 0);

    // a window above the threshold, then a band start, in bands 0 and 1
    t3_mark(off_count);
    t3_burst(6'h03, 0, window);
    t3_held(6'h03, off_count, "one window above UNLOCK_THRESH");
    t3_mark(off_count);
    start = cycle;
    acquire(6'h03, 0, 20000);
    for (int b = 0; b < 2; b++) begin
      if (watch_off_count[b] != off_count[b] + 1 || watch_off_to[b][off_count[b] % WATCH_EVENTS] - start > 2 * T3_RESOLUTION) begin
        fail($sformatf("band %0d: %0d decision-directed off in a band start, expected one within %0d cycles",
                       b, watch_off_count[b] - off_count[b], 2 * T3_RESOLUTION));
      end
    end
    go_live(6'h03);
    wait_lock(6'h03, PULLIN_FIRST_LOCK_CYCLES);
    t3_mark(off_count);
    t3_burst(6'h03, 1, window);
    t3_held(6'h03, off_count, "one window above UNLOCK_THRESH after a band start");

    // loss of input, in band 2 with no window above and in band 3 just after one
    t3_mark(off_count);
    t3_burst(6'h08, 0, window);
    for (int b = 0; b < NUM_BANDS; b++) loss_count[b] = watch_loss_count[b];
    watch_acq = 1'b1;
    while (!watch_acq_known) @(posedge clk);
    source[2] = SOURCE_IDLE;
    source[3] = SOURCE_IDLE;
    limit = cycle + 3 * LOI_WINDOW_CYCLES;
    while (cycle < limit && (watch_loss_count[2] == loss_count[2] || watch_loss_count[3] == loss_count[3])) @(posedge clk);
    wait_cycles(2 * T3_RESOLUTION);
    watch_acq = 1'b0;
    t3_polled("loss of input");
    for (int b = 2; b < 4; b++) begin
      off_from = watch_off_count[b] > off_count[b] ? watch_off_from[b][off_count[b] % WATCH_EVENTS] : -1;
      off_to = watch_off_count[b] > off_count[b] ? watch_off_to[b][off_count[b] % WATCH_EVENTS] : -1;
      $display("T3LOSS band %0d: loss of input between cycles %0d and %0d, decision-directed off between cycles %0d and %0d",
               b, watch_loss_from[b], watch_loss_to[b], off_from, off_to);
      if (watch_loss_count[b] != loss_count[b] + 1 || watch_off_count[b] != off_count[b] + 1
          || off_to <= watch_loss_from[b] || off_from >= watch_loss_to[b] + T3_LOSS_LATENCY
          || watch_loss_to[b] - watch_loss_from[b] > T3_RESOLUTION) begin
        fail($sformatf("band %0d: loss of input between cycles %0d and %0d, %0d decision-directed off, the first between cycles %0d and %0d",
                       b, watch_loss_from[b], watch_loss_to[b], watch_off_count[b] - off_count[b], off_from, off_to));
      end
    end
    reg_read(ADDR_LOCK_STATUS, value);
    check_equal("LOCK_STATUS of bands 2 and 3 after loss of input", {value[11:10], value[3:2]}, 0);
    reg_read(ADDR_ACQ_STATUS, value);
    check_equal("ACQ_STATUS loss of input", value[21:16], 6'h0C);

    // a window above the threshold, then a core reset in mid-traffic
    t3_burst(6'h33, 0, window);
    stray_llr_allowed = 1'b1;
    for (int b = 0; b < NUM_BANDS; b++) live[b] = 1'b0;
    core_reset_pulse(12);
    wait_cycles(CORE_DRAIN_CYCLES + 2 * NUM_BANDS);
    for (int b = 0; b < NUM_BANDS; b++) begin
      reset_checks(b);
      source[b] = SOURCE_IDLE;
      valid_per_1024[b] = 1024;
    end
    stray_llr_allowed = 1'b0;
    t3_bring_up(ALL_BANDS);
    t3_mark(off_count);
    t3_burst(ALL_BANDS, 1, window);
    t3_held(ALL_BANDS, off_count, "the first window above UNLOCK_THRESH after a core reset");
  endtask
