// Band control holds the band registers, runs the acquisition steps and sums
// the trial cost and the error power windows. A trial or a load of the best
// taps drains the equalizer for 16 cycles before its restart, and a trial
// drains again before its cost is compared with the best so far. Read replies
// leave at a fixed latency, and the other messages wait in one slot per kind.
module eq_band_ctrl import eq_pkg::*; #(
  parameter int NUM_TAPS = NUM_TAPS_DEFAULT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    cfg_valid,
  input  logic                    cfg_we,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  input  logic                    acq_valid,
  input  logic [2:0]              acq_cmd,
  input  logic                    smp_valid,

  output logic                    capture_start,
  output logic                    replay_start,
  output logic [1:0]              replay_passes,
  output logic                    live,
  input  logic                    capture_done,
  input  logic                    capture_loss,
  input  logic                    replay_done,
  input  logic                    replay_restart,
  output logic                    short_trials,

  output logic                    restart,
  output logic [NUM_TAPS*32-1:0]  load_taps,
  input  logic [NUM_TAPS*32-1:0]  taps,
  output logic                    qam16,
  output logic                    dd_mode,
  output logic                    step_hold,
  output logic [1:0]              quadrant,
  input  logic                    eq_valid,
  input  logic                    eq_cost,
  input  logic [19:0]             eq_error_power,
  input  logic [16:0]             eq_cost_term,

  output logic                    msg_valid,
  output logic [2:0]              msg_kind,
  output logic [31:0]             msg_data
);

  localparam int CENTRE = NUM_TAPS / 2;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_CAPTURE,
    SEQ_DRAIN,
    SEQ_REPLAY,
    SEQ_TAIL
  } seq_state_t;

  seq_state_t  seq_state;
  logic [2:0]  step;
  logic [2:0]  step_cmd;
  logic [1:0]  load_source;
  logic [3:0]  drain_count;
  logic        drain_end;
  logic [1:0]  best_set;
  logic        loss;
  logic [6:0]  mode;

  logic        command;
  logic        step_command;
  logic        window_restart;

  logic [31:0] start_taps [3][NUM_TAPS];
  logic [NUM_TAPS*32-1:0] snapshot;
  logic        snapshot_take;
  logic        snapshot_clk;

  logic        result_valid;
  logic        result_cost;
  logic [19:0] result_power;
  logic [16:0] result_term;

  logic [31:0] cost_sum;
  logic [32:0] cost_next;
  logic [31:0] cost [3];
  logic        cost_sum_clk;
  logic        term_clk;
  logic        window_value_clk;
  logic [31:0] best_cost;
  logic        trial_better;

  logic [31:0] window_sum;
  logic [32:0] window_next;
  logic [9:0]  window_count;
  logic        window_live;
  logic [31:0] window_value;
  logic        window_end;

  logic [9:0]  loss_cycles;
  logic [10:0] loss_symbols;
  logic [10:0] loss_count;
  logic        loss_end;
  logic        loss_event;

  logic        done_event;
  logic [5:0]  done_value;
  logic        done_pending;
  logic [5:0]  done_data;
  logic        window_pending;
  logic        window_pending_live;
  logic        loss_pending;
  logic [10:0] loss_data;
  logic        done_sent;
  logic        window_sent;
  logic        loss_sent;

  logic        cfg_write;
  logic        read_valid;
  logic [31:0] read_word;
  logic [31:0] read_data;

  assign cfg_write = cfg_valid & cfg_we;

  // MODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= '0;
    end else if (cfg_write && cfg_addr == BREG_MODE) begin
      mode <= cfg_wdata[6:0];
    end
  end

  assign qam16 = mode[0];
  assign step_hold = mode[3];
  assign quadrant = mode[5:4];
  assign short_trials = mode[6];

  // starting sets, one gated word per tap
  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
      localparam logic [7:0] ADDRESS = BREG_START + 8'(8 * s + k);
      localparam logic [31:0] RESET_WORD = (k == CENTRE + (s == 0 ? 0 : (s == 1 ? -1 : 1)))
                                           ? 32'(4096) : 32'd0;
      logic word_clk;
      logic [31:0] word;

      eq_clock_gate u_gate (
        .clk         (clk),
        .enable      ((cfg_write && cfg_addr == ADDRESS) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word <= RESET_WORD;
        end else begin
          word <= cfg_wdata;
        end
      end

      assign start_taps[s][k] = word;
    end
  end

  // best snapshot
  eq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= taps;
    end
  end

  // restart source
  always_comb begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      unique case (load_source)
        2'd0: load_taps[32*k +: 32] = start_taps[0][k];
        2'd1: load_taps[32*k +: 32] = start_taps[1][k];
        2'd2: load_taps[32*k +: 32] = start_taps[2][k];
        default: load_taps[32*k +: 32] = snapshot[32*k +: 32];
      endcase
    end
  end

  // acquisition steps
  assign command = acq_valid & (acq_cmd != ACQ_DD_OFF) & (acq_cmd != ACQ_DD_ON);
  assign step_command = command & (seq_state == SEQ_IDLE);
  assign drain_end = drain_count == 4'd15;
  assign window_restart = step_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      step <= STEP_IDLE;
      step_cmd <= '0;
      load_source <= '0;
      drain_count <= '0;
      live <= 1'b0;
      dd_mode <= 1'b0;
      loss <= 1'b0;
      capture_start <= 1'b0;
      replay_start <= 1'b0;
      replay_passes <= '0;
      restart <= 1'b0;
      done_event <= 1'b0;
      done_value <= '0;
    end else begin
      capture_start <= 1'b0;
      replay_start <= 1'b0;
      restart <= 1'b0;
      done_event <= 1'b0;
      drain_count <= '0;

      if (acq_valid && acq_cmd == ACQ_DD_ON) begin
        dd_mode <= 1'b1;
      end
      if (acq_valid && acq_cmd == ACQ_DD_OFF) begin
        dd_mode <= 1'b0;
      end
      if (loss_event) begin
        loss <= 1'b1;
      end

      unique case (seq_state)
        SEQ_IDLE: begin
          if (step_command) begin
            step_cmd <= acq_cmd;
            live <= 1'b0;
            dd_mode <= 1'b0;
            unique case (acq_cmd)
              ACQ_CAPTURE: begin
                loss <= 1'b0;
                step <= STEP_CAPTURE;
                capture_start <= 1'b1;
                seq_state <= SEQ_CAPTURE;
              end
              ACQ_REPLAY0, ACQ_REPLAY1, ACQ_REPLAY2: begin
                step <= STEP_TRIAL;
                load_source <= 2'(acq_cmd - ACQ_REPLAY0);
                seq_state <= SEQ_DRAIN;
              end
              ACQ_LOAD_BEST: begin
                step <= STEP_LOAD;
                load_source <= 2'd3;
                seq_state <= SEQ_DRAIN;
              end
              default: begin
                step <= STEP_LIVE;
                live <= 1'b1;
                done_event <= 1'b1;
                done_value <= {best_set, loss, ACQ_RESUME};
              end
            endcase
          end
        end

        SEQ_CAPTURE: begin
          if (capture_done) begin
            loss <= capture_loss;
            step <= STEP_IDLE;
            done_event <= 1'b1;
            done_value <= {best_set, capture_loss, ACQ_CAPTURE};
            seq_state <= SEQ_IDLE;
          end
        end

        // restart in the cycle after the drain
        SEQ_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_end) begin
            restart <= 1'b1;
            if (step == STEP_TRIAL) begin
              replay_start <= 1'b1;
              replay_passes <= mode[2:1];
              seq_state <= SEQ_REPLAY;
            end else begin
              step <= STEP_IDLE;
              done_event <= 1'b1;
              done_value <= {best_set, loss, ACQ_LOAD_BEST};
              seq_state <= SEQ_IDLE;
            end
          end
        end

        SEQ_REPLAY: begin
          if (replay_restart) begin
            restart <= 1'b1;
          end
          if (replay_done) begin
            seq_state <= SEQ_TAIL;
          end
        end

        default: begin
          drain_count <= drain_count + 4'd1;
          if (drain_end) begin
            step <= STEP_IDLE;
            done_event <= 1'b1;
            done_value <= {trial_better ? load_source : best_set, loss, step_cmd};
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // equalizer results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_cost <= 1'b0;
      result_power <= '0;
    end else begin
      result_valid <= eq_valid;
      result_cost <= eq_valid & eq_cost;
      result_power <= eq_error_power;
    end
  end

  // The cost term is read only with result_cost, so it loads only with it.
  eq_clock_gate u_term_gate (
    .clk         (clk),
    .enable      ((eq_valid & eq_cost) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (!rst_n) begin
      result_term <= '0;
    end else begin
      result_term <= eq_cost_term;
    end
  end

  // trial cost and comparison
  assign cost_next = {1'b0, cost_sum} + 33'(result_term);
  always_comb begin
    unique case (best_set)
      2'd1: best_cost = cost[1];
      2'd2: best_cost = cost[2];
      default: best_cost = cost[0];
    endcase
  end

  assign snapshot_take = (seq_state == SEQ_TAIL) & drain_end & trial_better;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trial_better <= 1'b0;
      best_set <= '0;
    end else begin
      trial_better <= (load_source == 2'd0) | (cost_sum < best_cost);
      if (snapshot_take) begin
        best_set <= load_source;
      end
    end
  end

  eq_clock_gate u_cost_sum_gate (
    .clk         (clk),
    .enable      (restart | result_cost | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (cost_sum_clk)
  );

  always_ff @(posedge cost_sum_clk) begin
    if (!rst_n || restart) begin
      cost_sum <= '0;
    end else begin
      cost_sum <= cost_next[32] ? '1 : cost_next[31:0];
    end
  end

  // one gated cost word per starting set
  for (genvar s = 0; s < 3; s++) begin : g_cost
    logic cost_clk;
    logic [31:0] word;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((seq_state == SEQ_TAIL && drain_end && load_source == 2'(s)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= cost_sum;
      end
    end

    assign cost[s] = word;
  end

  // error power windows
  assign window_next = {1'b0, window_sum} + 33'(result_power);
  assign window_end = result_valid & (&window_count) & !window_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sum <= '0;
      window_count <= '0;
      window_live <= 1'b0;
    end else if (window_restart) begin
      window_sum <= '0;
      window_count <= '0;
      window_live <= acq_cmd == ACQ_RESUME;
    end else if (result_valid) begin
      window_count <= window_count + 10'd1;
      if (window_end) begin
        window_sum <= '0;
      end else begin
        window_sum <= window_next[32] ? '1 : window_next[31:0];
      end
    end
  end

  eq_clock_gate u_window_value_gate (
    .clk         (clk),
    .enable      (window_end | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_value_clk)
  );

  always_ff @(posedge window_value_clk) begin
    if (!rst_n) begin
      window_value <= '0;
    end else begin
      window_value <= window_next[32] ? '1 : window_next[31:0];
    end
  end

  // loss of input in live mode
  assign loss_count = loss_symbols + 11'(smp_valid);
  assign loss_end = live & (&loss_cycles);
  assign loss_event = loss_end & (loss_count < 11'(LOI_MIN_SYMBOLS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_cycles <= '0;
      loss_symbols <= '0;
    end else if (!live || loss_end) begin
      loss_cycles <= '0;
      loss_symbols <= '0;
    end else begin
      loss_cycles <= loss_cycles + 10'd1;
      loss_symbols <= loss_count;
    end
  end

  // register reads
  always_comb begin
    read_word = '0;
    unique case (cfg_addr)
      BREG_MODE: read_word = 32'(mode);
      BREG_STATUS: read_word = 32'({live, dd_mode, loss, best_set, step});
      BREG_COST0: read_word = cost[0];
      BREG_COST1: read_word = cost[1];
      BREG_COST2: read_word = cost[2];
      BREG_WINDOW: read_word = window_value;
      default: read_word = '0;
    endcase
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        read_word |= {32{cfg_addr == BREG_START + 8'(8 * s + k)}} & start_taps[s][k];
      end
    end
    for (int k = 0; k < NUM_TAPS; k++) begin
      read_word |= {32{cfg_addr == BREG_TAP + 8'(k)}} & taps[32*k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= cfg_valid & !cfg_we;
      read_data <= read_word;
    end
  end

  // message slots, one per kind
  assign done_sent = !read_valid & done_pending;
  assign loss_sent = !read_valid & !done_pending & loss_pending;
  assign window_sent = !read_valid & !done_pending & !loss_pending & window_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_data <= '0;
      window_pending <= 1'b0;
      window_pending_live <= 1'b0;
      loss_pending <= 1'b0;
      loss_data <= '0;
    end else begin
      done_pending <= done_event | (done_pending & !done_sent);
      window_pending <= window_end | (window_pending & !window_sent);
      loss_pending <= loss_event | (loss_pending & !loss_sent);
      if (done_event) begin
        done_data <= done_value;
      end
      if (window_end) begin
        window_pending_live <= window_live;
      end
      if (loss_event) begin
        loss_data <= loss_count;
      end
    end
  end

  always_comb begin
    msg_valid = 1'b1;
    msg_kind = STS_READ;
    msg_data = read_data;
    if (!read_valid) begin
      if (done_pending) begin
        msg_kind = STS_DONE;
        msg_data = 32'(done_data);
      end else if (loss_pending) begin
        msg_kind = STS_LOSS;
        msg_data = 32'(loss_data);
      end else if (window_pending) begin
        msg_kind = window_pending_live ? STS_WINDOW_LIVE : STS_WINDOW;
        msg_data = window_value;
      end else begin
        msg_valid = 1'b0;
      end
    end
  end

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

  // no message is overwritten in its slot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(done_event && done_pending && !done_sent));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(window_end && window_pending && !window_sent));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(loss_event && loss_pending && !loss_sent));

endmodule
