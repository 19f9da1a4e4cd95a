// Register port side of the bridge, in reg_clk. A rising reg_req loads the
// access into hold registers, and a cycle later we raise the request level
// towards the core. The core answers with an acknowledge level and held read
// data, and we drop reg_ack only once the core has dropped its levels again.
module eq_reg_port
  import eq_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        port_req,
  output logic        port_we,
  output logic [11:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    HOLD,
    DROP
  } state_t;

  state_t     state;
  logic       req_sampled;
  logic       armed;
  logic       ack_seen;
  logic       busy_seen;
  logic       core_quiet;
  logic       accept;
  logic       hold_clk;

  // We leave this synchronizer without reset. It must show a core that is
  // still busy from the moment our reset lifts.
  eq_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in ({core_busy, core_ack}),
    .sync_out ({busy_seen, ack_seen})
  );

  assign core_quiet = !busy_seen && !ack_seen;
  assign accept = state == IDLE && req_sampled && armed && core_quiet;

  // The port register has no reset either. Right after our reset it tells
  // whether the master still holds reg_req.
  always_ff @(posedge reg_clk) begin
    req_sampled <= reg_req;
  end

  // A request counts only if reg_req has been seen low since the last access
  // we took. The flag keeps its value through our reset. An access that the
  // reset cut off is not taken a second time, and a request raised during the
  // reset is served.
  always_ff @(posedge reg_clk) begin
    if (!req_sampled) begin
      armed <= 1'b1;
    end else if (accept && reg_rst_n) begin
      armed <= 1'b0;
    end
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      port_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          port_req <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (ack_seen) begin
            reg_ack <= 1'b1;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!req_sampled) begin
            port_req <= 1'b0;
            state <= DROP;
          end
        end
        default: begin
          if (core_quiet) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (state == WAIT && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // The hold registers load only while the core is quiet. The core copies
  // them after it sees the request level.
  eq_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

endmodule
