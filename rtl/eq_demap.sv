// Soft demapper. The first stage turns z by the quadrant in quarter turns and
// takes the magnitude of each turned rail. The second stage forms the max-log
// LLRs L0 = v, L1 = 64 - |v| and, at 64-QAM only, L2 = 32 - ||v| - 64|, each
// sent as sat_4(L >>> 3).
module eq_demap (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              qam16,
  input  logic [1:0]        quadrant,
  input  logic              in_valid,
  input  logic signed [9:0] in_z_i,
  input  logic signed [9:0] in_z_q,
  output logic              out_valid,
  output logic [23:0]       out_llr
);

  logic signed [10:0] z_i;
  logic signed [10:0] z_q;
  logic [9:0]         magnitude_i;
  logic [9:0]         magnitude_q;
  logic signed [10:0] turned_i;
  logic signed [10:0] turned_q;

  logic               turn_valid;
  logic               turn_qam16;
  logic signed [10:0] v_i;
  logic signed [10:0] v_q;
  logic [9:0]         a_i;
  logic [9:0]         a_q;

  function automatic logic signed [3:0] llr_sat(input logic signed [11:0] value);
    logic signed [8:0] scaled;
    scaled = 9'(value >>> 3);
    if (scaled > 9'sd7) begin
      return 4'sd7;
    end else if (scaled < -9'sd8) begin
      return -4'sd8;
    end
    return scaled[3:0];
  endfunction

  function automatic logic [11:0] rail_llr(input logic signed [10:0] v, input logic [9:0] a,
                                           input logic zero_l2);
    logic signed [11:0] l0;
    logic signed [11:0] l1;
    logic signed [11:0] offset;
    logic signed [11:0] l2;
    l0 = 12'(v);
    l1 = 12'sd64 - $signed({2'b00, a});
    offset = $signed({2'b00, a}) - 12'sd64;
    l2 = 12'sd32 - (offset < 0 ? -offset : offset);
    return {zero_l2 ? 4'd0 : llr_sat(l2), llr_sat(l1), llr_sat(l0)};
  endfunction

  // quarter turns, (zI, zQ) -> (-zQ, zI) each
  assign z_i = 11'(in_z_i);
  assign z_q = 11'(in_z_q);
  assign magnitude_i = 10'(z_i < 0 ? -z_i : z_i);
  assign magnitude_q = 10'(z_q < 0 ? -z_q : z_q);

  always_comb begin
    unique case (quadrant)
      2'd0: begin
        turned_i = z_i;
        turned_q = z_q;
      end
      2'd1: begin
        turned_i = -z_q;
        turned_q = z_i;
      end
      2'd2: begin
        turned_i = -z_i;
        turned_q = -z_q;
      end
      default: begin
        turned_i = z_q;
        turned_q = -z_i;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_qam16 <= 1'b0;
      v_i <= '0;
      v_q <= '0;
      a_i <= '0;
      a_q <= '0;
    end else begin
      turn_valid <= in_valid;
      turn_qam16 <= qam16;
      v_i <= turned_i;
      v_q <= turned_q;
      a_i <= quadrant[0] ? magnitude_q : magnitude_i;
      a_q <= quadrant[0] ? magnitude_i : magnitude_q;
    end
  end

  // LLRs, I rail in the low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_llr <= '0;
    end else begin
      out_valid <= turn_valid;
      out_llr <= {rail_llr(v_q, a_q, turn_qam16), rail_llr(v_i, a_i, turn_qam16)};
    end
  end

endmodule
