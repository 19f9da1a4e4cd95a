// Core side of the register bridge. We take the port's request level once it
// is synchronized, copy the held access, and either answer a top register at
// once or send the access east on the spine. A band read waits for the band's
// read reply on the westbound bus. The acknowledge level stays high with the
// read data held until the request level drops.
module eq_reg_bridge
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          port_req,
  input  logic                          port_we,
  input  logic [11:0]                   port_addr,
  input  logic [31:0]                   port_wdata,
  output logic                          core_ack,
  output logic                          core_busy,
  output logic [31:0]                   core_rdata,

  output logic                          acq_start,
  output logic                          lock_thresh_we,
  output logic                          unlock_thresh_we,
  output logic                          bist_start,
  output logic [31:0]                   write_data,

  input  logic [NUM_BANDS-1:0]          acquiring,
  input  logic [NUM_BANDS-1:0]          acquired,
  input  logic [NUM_BANDS-1:0]          loss,
  input  logic [NUM_BANDS-1:0]          locked,
  input  logic [NUM_BANDS-1:0]          dd,
  input  logic [31:0]                   lock_thresh,
  input  logic [31:0]                   unlock_thresh,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic [11:0]                   bist_fail,
  input  logic [NUM_BANDS-1:0][31:0]    mse,

  output logic                          spine_valid,
  output logic [2:0]                    spine_band,
  output logic                          spine_write,
  output logic [7:0]                    spine_addr,
  output logic [31:0]                   spine_data,
  input  logic                          spine_grant,

  input  logic                          west_valid,
  input  logic [2:0]                    west_band,
  input  logic [2:0]                    west_kind,
  input  logic [31:0]                   west_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SEND,
    REPLY,
    ACK
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        take;
  logic        access_we;
  logic [11:0] access_addr;
  logic        copy_clk;
  logic [3:0]  block;
  logic [7:0]  offset;
  logic        top_block;
  logic        band_block;
  logic [31:0] top_rdata;
  logic        top_write;
  logic        reply_seen;
  logic        rdata_clk;
  logic        message_clk;

  eq_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (port_req),
    .sync_out (req_seen)
  );

  assign take = state == IDLE && req_seen;

  // access copy
  eq_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_we <= port_we;
    access_addr <= port_addr;
    write_data <= port_wdata;
  end

  // decode
  assign block = access_addr[11:8];
  assign offset = access_addr[7:0];
  assign top_block = block == 4'd0;
  assign band_block = block >= 4'd1 && block <= 4'(NUM_BANDS);

  always_comb begin
    top_rdata = '0;
    case (offset)
      TREG_ID: top_rdata = CHIP_ID;
      TREG_ACQ_STATUS: top_rdata = {10'd0, loss, 2'd0, acquired, 2'd0, acquiring};
      TREG_LOCK_STATUS: top_rdata = {18'd0, dd, 2'd0, locked};
      TREG_LOCK_THRESH: top_rdata = lock_thresh;
      TREG_UNLOCK_THRESH: top_rdata = unlock_thresh;
      TREG_BIST_CTRL: top_rdata = {29'd0, |bist_fail, bist_done, bist_busy};
      TREG_BIST_FAIL: top_rdata = {20'd0, bist_fail};
      TREG_MSE + 8'd0: top_rdata = mse[0];
      TREG_MSE + 8'd1: top_rdata = mse[1];
      TREG_MSE + 8'd2: top_rdata = mse[2];
      TREG_MSE + 8'd3: top_rdata = mse[3];
      TREG_MSE + 8'd4: top_rdata = mse[4];
      TREG_MSE + 8'd5: top_rdata = mse[5];
      default: top_rdata = '0;
    endcase
  end

  assign reply_seen = west_valid && west_kind == STS_READ && west_band == spine_band;

  // access sequence
  //
  // A core reset ends an access that we have not yet acknowledged, and we
  // take it again after the drain. An acknowledged access keeps its
  // acknowledge through the reset until the request level falls, because the
  // port may already have passed it on and must not get the access done twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      if (state != ACK || !req_seen) begin
        state <= IDLE;
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            core_busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (band_block) begin
            spine_valid <= 1'b1;
            state <= SEND;
          end else begin
            core_ack <= 1'b1;
            state <= ACK;
          end
        end
        SEND: begin
          if (spine_grant) begin
            spine_valid <= 1'b0;
            core_ack <= access_we;
            state <= access_we ? ACK : REPLY;
          end
        end
        REPLY: begin
          if (reply_seen) begin
            core_ack <= 1'b1;
            state <= ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The read data has no reset. The register port may still be taking it
  // through its synchronizer when a core reset clears the acknowledge, so it
  // stays as it is until the next access is decoded after the drain.
  eq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == DECODE || (state == REPLY && reply_seen)),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == DECODE) begin
      core_rdata <= top_block && !access_we ? top_rdata : '0;
    end else if (state == REPLY && reply_seen) begin
      core_rdata <= west_data;
    end
  end

  // band message, held until granted
  eq_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (test_enable),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    spine_band <= 3'(block - 4'd1);
    spine_write <= access_we;
    spine_addr <= offset;
    spine_data <= write_data;
  end

  // top register writes
  assign top_write = state == DECODE && top_block && access_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq_start <= 1'b0;
      lock_thresh_we <= 1'b0;
      unlock_thresh_we <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      acq_start <= top_write && offset == TREG_ACQ_START;
      lock_thresh_we <= top_write && offset == TREG_LOCK_THRESH;
      unlock_thresh_we <= top_write && offset == TREG_UNLOCK_THRESH;
      bist_start <= top_write && offset == TREG_BIST_CTRL && write_data[0];
    end
  end

endmodule
