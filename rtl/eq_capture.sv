// Capture and replay of the acquisition block, and the input mux of the
// equalizer. A capture packs pairs of valid symbols into 64-bit words, even
// words into SRAM 0 and odd words into SRAM 1 at address word >> 1. A replay
// reads each SRAM every fourth cycle, alternating between them, and sends one
// symbol per cycle to the equalizer, pass after pass without a bubble. With
// the test bit for short trials, the replay pauses after every 128 symbols
// until the equalizer has drained, and asks for a restart of the trial.
module eq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  input  logic        live,
  input  logic        capture_start,
  input  logic        replay_start,
  input  logic [1:0]  replay_passes,
  input  logic        short_trials,
  output logic        capture_done,
  output logic        capture_loss,
  output logic        replay_done,
  output logic        replay_restart,

  output logic [1:0]  ram_access,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata0,
  input  logic [63:0] ram_rdata1,

  output logic        eq_valid,
  output logic [31:0] eq_samples,
  output logic        eq_adapt,
  output logic        eq_cost
);

  logic        capturing;
  logic [9:0]  capture_count;
  logic [11:0] capture_cycles;
  logic [31:0] held_symbol;
  logic        capture_write;
  logic        capture_last;
  logic        capture_timeout;
  logic        hold_take;
  logic        held_clk;

  logic        replaying;
  logic [9:0]  replay_index;
  logic [1:0]  replay_pass;
  logic [1:0]  replay_last_pass;
  logic        replay_read;
  logic        replay_final;
  logic        replay_advance;
  logic        pausing;
  logic [4:0]  pause_count;
  logic        pause_start;

  logic        fetch_valid;
  logic        fetch_high;
  logic        fetch_sram;
  logic        fetch_cost;
  logic        fetch_last;
  logic        token_valid;
  logic        token_high;
  logic        token_sram;
  logic        token_cost;
  logic        token_last;
  logic [63:0] token_word;
  logic [31:0] token_symbol;

  // capture
  assign capture_write = capturing & smp_valid & capture_count[0];
  assign capture_last = capture_write & (&capture_count);
  assign capture_timeout = capturing & (&capture_cycles) & !capture_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      capture_count <= '0;
      capture_cycles <= '0;
      capture_done <= 1'b0;
      capture_loss <= 1'b0;
    end else begin
      capture_done <= capture_last | capture_timeout;
      capture_loss <= capture_timeout;
      if (capture_start) begin
        capturing <= 1'b1;
        capture_count <= '0;
        capture_cycles <= '0;
      end else if (capturing) begin
        capture_cycles <= capture_cycles + 12'd1;
        if (smp_valid) begin
          capture_count <= capture_count + 10'd1;
        end
        if (capture_last || capture_timeout) begin
          capturing <= 1'b0;
        end
      end
    end
  end

  // first symbol of each word
  assign hold_take = capturing & smp_valid & !capture_count[0];

  eq_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_take | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_symbol <= '0;
    end else begin
      held_symbol <= smp_data;
    end
  end

  // replay address sequence
  assign replay_advance = replaying & !pausing;
  assign replay_read = replay_advance & !replay_index[0];
  assign replay_final = replay_advance & (&replay_index) & (replay_pass == replay_last_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaying <= 1'b0;
      replay_index <= '0;
      replay_pass <= '0;
      replay_last_pass <= '0;
    end else if (replay_start) begin
      replaying <= 1'b1;
      replay_index <= '0;
      replay_pass <= '0;
      replay_last_pass <= replay_passes;
    end else if (replay_advance) begin
      replay_index <= replay_index + 10'd1;
      if (&replay_index) begin
        replay_pass <= replay_pass + 2'd1;
      end
      if (replay_final) begin
        replaying <= 1'b0;
      end
    end
  end

  // Short trials pause 20 cycles after every 128th symbol, which covers the
  // two fetch stages and the 14 cycles before the last update lands, then
  // restart the trial.
  assign pause_start = short_trials & replay_advance & (&replay_index[6:0]) & !replay_final;
  assign replay_restart = pausing & (pause_count == 5'd19);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pausing <= 1'b0;
      pause_count <= '0;
    end else if (pause_start) begin
      pausing <= 1'b1;
      pause_count <= '0;
    end else if (pausing) begin
      pause_count <= pause_count + 5'd1;
      if (replay_restart) begin
        pausing <= 1'b0;
      end
    end
  end

  // SRAM ports, shared by capture and replay, which never overlap
  assign ram_access[0] = (capture_write & !capture_count[1]) | (replay_read & !replay_index[1]);
  assign ram_access[1] = (capture_write & capture_count[1]) | (replay_read & replay_index[1]);
  assign ram_write = capturing;
  assign ram_addr = capturing ? capture_count[9:2] : replay_index[9:2];
  assign ram_wdata = {smp_data, held_symbol};

  // symbol tags, alongside the read and the held word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_high <= 1'b0;
      fetch_sram <= 1'b0;
      fetch_cost <= 1'b0;
      fetch_last <= 1'b0;
      token_valid <= 1'b0;
      token_high <= 1'b0;
      token_sram <= 1'b0;
      token_cost <= 1'b0;
      token_last <= 1'b0;
    end else begin
      fetch_valid <= replay_advance;
      fetch_high <= replay_index[0];
      fetch_sram <= replay_index[1];
      fetch_cost <= replay_pass == replay_last_pass;
      fetch_last <= replay_final;
      token_valid <= fetch_valid;
      token_high <= fetch_high;
      token_sram <= fetch_sram;
      token_cost <= fetch_cost;
      token_last <= fetch_last;
    end
  end

  assign token_word = token_sram ? ram_rdata1 : ram_rdata0;
  assign token_symbol = token_high ? token_word[63:32] : token_word[31:0];
  assign replay_done = token_valid & token_last;

  // equalizer input mux
  assign eq_valid = token_valid | (live & smp_valid);
  assign eq_samples = token_valid ? token_symbol : smp_data;
  assign eq_adapt = token_valid | live;
  assign eq_cost = token_valid & token_cost;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(token_valid && live));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(capturing && replaying));

endmodule
