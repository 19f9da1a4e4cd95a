// March C- on all twelve SRAMs at once. After a clear we broadcast one operation
// per cycle east on the spine, then wait BIST_RETURN_CYCLES for the last
// band's flags to come back before we latch the fail vector and report done.
// A start from the register port or the TAP is ignored while we are busy.
module eq_bist
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        tap_req,
  output logic        tap_ack,

  input  logic [11:0] west_fail,

  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_we,
  output logic        bist_pattern,
  output logic        bist_clear,
  output logic [7:0]  bist_addr,

  output logic        busy,
  output logic        done,
  output logic [11:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    RETURN
  } state_t;

  state_t     state;
  logic       tap_req_seen;
  logic       tap_start;
  logic       go;
  logic [2:0] element;
  logic       second;
  logic [7:0] addr;
  logic [5:0] wait_count;
  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       op_pattern;
  logic       last_addr;
  logic       last_op;
  logic       first_march;
  logic       done_before;

  // TAP request, four-phase
  eq_sync #(
    .WIDTH (1)
  ) u_tap_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (tap_req),
    .sync_out (tap_req_seen)
  );

  assign tap_start = tap_req_seen && !tap_ack;

  // A core reset keeps an acknowledge that the TAP still holds its request
  // against, so a start taken before the reset does not run again after it.
  // A request that arrives during the reset is taken after the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ack <= tap_ack && tap_req_seen;
    end else begin
      tap_ack <= tap_req_seen;
    end
  end

  assign go = state == IDLE && (start || tap_start);

  // march element table
  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || second;
  assign op_pattern = two_ops && second == element[0];
  assign last_addr = down ? addr == 8'd0 : addr == 8'd255;
  assign last_op = element == 3'd5 && last_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      addr <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (go) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          element <= '0;
          second <= 1'b0;
          addr <= '0;
          state <= MARCH;
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_op) begin
              wait_count <= '0;
              state <= RETURN;
            end else if (last_addr) begin
              element <= element + 3'd1;
              addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (down) begin
              addr <= addr - 8'd1;
            end else begin
              addr <= addr + 8'd1;
            end
          end
        end
        default: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'(BIST_RETURN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // operation register at the west end of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state != IDLE;
      bist_valid <= state == MARCH;
      bist_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= op_write;
    bist_pattern <= op_pattern;
    bist_addr <= addr;
  end

  // status
  // The TAP takes busy, done and fail through one synchronizer a bit. busy
  // changes alone, and done and fail change only while busy has been high for
  // two cycles and stays high for two more, so a capture that lands on a
  // change reads busy. A start clears done and fail in the first march cycle,
  // and done rises two cycles before busy falls. A reset clears done at once
  // and fail only once done has read low for two cycles, so that no capture
  // shows done with a fail vector that the reset has partly cleared.
  assign first_march = state == MARCH && element == 3'd0 && addr == 8'd0;

  always_ff @(posedge clk) begin
    done_before <= done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      if (!done && !done_before) begin
        fail <= '0;
      end
    end else if (go) begin
      busy <= 1'b1;
    end else if (first_march) begin
      done <= 1'b0;
      fail <= '0;
    end else if (state == RETURN) begin
      if (wait_count < 6'(BIST_RETURN_CYCLES - 3)) begin
        fail <= west_fail;
      end
      if (wait_count == 6'(BIST_RETURN_CYCLES - 3)) begin
        done <= 1'b1;
      end
      if (wait_count == 6'(BIST_RETURN_CYCLES - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // Assertions count from the first reset on. Only they read these registers.
  logic reset_seen = 1'b0;
  logic [1:0] busy_history;
  logic [12:0] result_history [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    busy_history <= {busy_history[0], busy};
    result_history[0] <= {done, fail};
    result_history[1] <= result_history[0];
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    busy != busy_history[0] |-> {done, fail} == result_history[0] && result_history[0] == result_history[1]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    {done, fail} != result_history[0] |-> busy && busy_history == 2'b11);
  assert property (@(posedge clk) disable iff (!reset_seen)
    rst_n !== 1'b1 && fail != result_history[0][11:0] |-> !result_history[0][12] && !result_history[1][12]);

endmodule
