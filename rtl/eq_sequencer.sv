// Steps each band through capture, the three trials, the load of the best
// taps and resume. A band moves on its step-done messages alone and a band
// without input holds up nobody. In one-at-a-time mode the named bands wait in
// a queue and start from band 0 up, each once the previous one has finished.
module eq_sequencer
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [NUM_BANDS-1:0] start_bands,
  input  logic                 start_one_at_a_time,

  input  logic                 west_valid,
  input  logic [2:0]           west_band,
  input  logic [2:0]           west_kind,
  input  logic [3:0]           west_data,

  output logic                 spine_valid,
  output logic [2:0]           spine_band,
  output logic [2:0]           spine_cmd,
  input  logic                 spine_grant,

  output logic [NUM_BANDS-1:0] acquiring,
  output logic [NUM_BANDS-1:0] acquired,
  output logic [NUM_BANDS-1:0] band_start,
  output logic [NUM_BANDS-1:0] loss_set
);

  logic [NUM_BANDS-1:0]      running;
  logic [NUM_BANDS-1:0]      queued;
  logic [NUM_BANDS-1:0]      serial;
  logic [NUM_BANDS-1:0]      pending;
  logic [NUM_BANDS-1:0][2:0] cmd;

  logic [NUM_BANDS-1:0]      accepted;
  logic                      one_at_a_time;
  logic [NUM_BANDS-1:0]      launch;
  logic [NUM_BANDS-1:0]      begin_band;
  logic                      done_message;
  logic [NUM_BANDS-1:0]      done_seen;
  logic [NUM_BANDS-1:0]      finish;
  logic [NUM_BANDS-1:0]      advance;
  logic [NUM_BANDS-1:0]      capture_lost;
  logic [NUM_BANDS-1:0]      sent;
  logic [2:0]                send_band;

  assign acquiring = running | queued;
  assign one_at_a_time = start_one_at_a_time;
  assign accepted = start ? start_bands & ~acquiring : '0;

  // next queued band, once no band of the queue runs
  always_comb begin
    launch = '0;
    if ((serial & running) == '0) begin
      for (int b = NUM_BANDS - 1; b >= 0; b--) begin
        if (queued[b]) begin
          launch = '0;
          launch[b] = 1'b1;
        end
      end
    end
  end

  assign begin_band = launch | (one_at_a_time ? '0 : accepted);

  // step-done messages
  assign done_message = west_valid && west_kind == STS_DONE;

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      done_seen[b] = done_message && west_band == 3'(b) && west_data[2:0] == cmd[b] && running[b] && !pending[b];
      capture_lost[b] = done_seen[b] && cmd[b] == ACQ_CAPTURE && west_data[3];
      finish[b] = capture_lost[b] || (done_seen[b] && cmd[b] == ACQ_RESUME);
      advance[b] = done_seen[b] && !finish[b];
    end
  end

  // command to send, lowest band first
  always_comb begin
    send_band = '0;
    for (int b = NUM_BANDS - 1; b >= 0; b--) begin
      if (pending[b]) begin
        send_band = 3'(b);
      end
    end
  end

  assign spine_valid = |pending;
  assign spine_band = send_band;
  assign spine_cmd = cmd[send_band];
  assign sent = spine_grant ? NUM_BANDS'(1) << send_band : '0;

  // band state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      queued <= '0;
      serial <= '0;
      pending <= '0;
      acquired <= '0;
    end else begin
      running <= (running & ~finish) | begin_band;
      queued <= (queued & ~launch) | (one_at_a_time ? accepted : '0);
      serial <= (serial & ~finish) | launch;
      pending <= (pending & ~sent) | advance | begin_band;
      acquired <= (acquired & ~accepted) | finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (begin_band[b]) begin
        cmd[b] <= ACQ_CAPTURE;
      end else if (advance[b]) begin
        cmd[b] <= cmd[b] + 3'd1;
      end
    end
  end

  // The lock unit clears a started band in the same edge that raises its
  // capture. Its decision-directed off then wins the spine before the capture.
  assign band_start = accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_set <= '0;
    end else begin
      loss_set <= capture_lost;
    end
  end

endmodule
