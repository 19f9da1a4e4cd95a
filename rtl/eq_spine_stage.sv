// One spine stage beside band BAND. Eastbound, it registers the message bus,
// the BIST operation and the core reset once, and hands messages addressed to
// its band to the band's cfg_ or acq_ pins. Westbound, traffic from the east
// always passes first, and the band's status messages wait in one slot per
// kind until a cycle in which nothing passes. Every data register loads
// through a clock gate on its own enable, since traffic is rare.
module eq_spine_stage
  import eq_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_in_n,
  output logic        rst_out_n,

  input  logic        east_in_valid,
  input  logic        east_in_type,
  input  logic [2:0]  east_in_band,
  input  logic        east_in_write,
  input  logic [7:0]  east_in_addr,
  input  logic [31:0] east_in_data,
  input  logic        bist_in_en,
  input  logic        bist_in_valid,
  input  logic        bist_in_we,
  input  logic        bist_in_pattern,
  input  logic        bist_in_clear,
  input  logic [7:0]  bist_in_addr,

  output logic        east_out_valid,
  output logic        east_out_type,
  output logic [2:0]  east_out_band,
  output logic        east_out_write,
  output logic [7:0]  east_out_addr,
  output logic [31:0] east_out_data,
  output logic        bist_out_en,
  output logic        bist_out_valid,
  output logic        bist_out_we,
  output logic        bist_out_pattern,
  output logic        bist_out_clear,
  output logic [7:0]  bist_out_addr,

  output logic        cfg_valid,
  output logic        acq_valid,
  input  logic        sts_valid,
  input  logic [2:0]  sts_kind,
  input  logic [31:0] sts_data,
  input  logic [1:0]  bist_fail,

  input  logic        west_in_valid,
  input  logic [2:0]  west_in_band,
  input  logic [2:0]  west_in_kind,
  input  logic [31:0] west_in_data,
  input  logic [11:0] west_in_fail,

  output logic        west_out_valid,
  output logic [2:0]  west_out_band,
  output logic [2:0]  west_out_kind,
  output logic [31:0] west_out_data,
  output logic [11:0] west_out_fail
);

  localparam logic [2:0] OWN_BAND = 3'(BAND);

  logic        for_band;
  logic        read_full;
  logic [31:0] read_data;
  logic        done_full;
  logic [5:0]  done_data;
  logic        loss_full;
  logic [10:0] loss_data;
  logic        window_full;
  logic        window_live;
  logic [31:0] window_data;
  logic        send_read;
  logic        send_done;
  logic        send_loss;
  logic        send_window;
  logic        take_read;
  logic        take_done;
  logic        take_loss;
  logic        take_window;
  logic [11:0] own_fail;
  logic        east_clk;
  logic        read_clk;
  logic        done_clk;
  logic        loss_clk;
  logic        window_clk;
  logic        west_clk;

  // core reset, one register per band
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // eastbound
  assign for_band = east_in_valid && east_in_band == OWN_BAND;

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      east_out_valid <= 1'b0;
      cfg_valid <= 1'b0;
      acq_valid <= 1'b0;
    end else begin
      east_out_valid <= east_in_valid && !for_band;
      cfg_valid <= for_band && !east_in_type;
      acq_valid <= for_band && east_in_type;
    end
  end

  eq_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_in_valid),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_out_type <= east_in_type;
    east_out_band <= east_in_band;
    east_out_write <= east_in_write;
    east_out_addr <= east_in_addr;
    east_out_data <= east_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      bist_out_en <= 1'b0;
      bist_out_valid <= 1'b0;
      bist_out_clear <= 1'b0;
    end else begin
      bist_out_en <= bist_in_en;
      bist_out_valid <= bist_in_valid;
      bist_out_clear <= bist_in_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_out_we <= bist_in_we;
    bist_out_pattern <= bist_in_pattern;
    bist_out_addr <= bist_in_addr;
  end

  // westbound slot choice
  assign send_read = !west_in_valid && read_full;
  assign send_done = !west_in_valid && !read_full && done_full;
  assign send_loss = !west_in_valid && !read_full && !done_full && loss_full;
  assign send_window = !west_in_valid && !read_full && !done_full && !loss_full && window_full;

  assign take_read = sts_valid && sts_kind == STS_READ;
  assign take_done = sts_valid && sts_kind == STS_DONE;
  assign take_loss = sts_valid && sts_kind == STS_LOSS;
  assign take_window = sts_valid && (sts_kind == STS_WINDOW || sts_kind == STS_WINDOW_LIVE);

  // own band's slots
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      read_full <= 1'b0;
      done_full <= 1'b0;
      loss_full <= 1'b0;
      window_full <= 1'b0;
    end else begin
      read_full <= take_read || (read_full && !send_read);
      done_full <= take_done || (done_full && !send_done);
      loss_full <= take_loss || (loss_full && !send_loss);
      window_full <= take_window || (window_full && !send_window);
    end
  end

  // We keep only the bits that a done message or a loss count can use, to
  // save flops in the channel.
  eq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  eq_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (take_done),
    .test_enable (test_enable),
    .gated_clk   (done_clk)
  );

  eq_clock_gate u_loss_gate (
    .clk         (clk),
    .enable      (take_loss),
    .test_enable (test_enable),
    .gated_clk   (loss_clk)
  );

  eq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (take_window),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sts_data;
  end

  always_ff @(posedge done_clk) begin
    done_data <= sts_data[5:0];
  end

  always_ff @(posedge loss_clk) begin
    loss_data <= sts_data[10:0];
  end

  always_ff @(posedge window_clk) begin
    window_live <= sts_kind == STS_WINDOW_LIVE;
    window_data <= sts_data;
  end

  // westbound output
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      west_out_valid <= 1'b0;
    end else begin
      west_out_valid <= west_in_valid || read_full || done_full || loss_full || window_full;
    end
  end

  eq_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_in_valid | send_read | send_done | send_loss | send_window),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (west_in_valid) begin
      west_out_band <= west_in_band;
      west_out_kind <= west_in_kind;
      west_out_data <= west_in_data;
    end else if (send_read) begin
      west_out_band <= OWN_BAND;
      west_out_kind <= STS_READ;
      west_out_data <= read_data;
    end else if (send_done) begin
      west_out_band <= OWN_BAND;
      west_out_kind <= STS_DONE;
      west_out_data <= {26'd0, done_data};
    end else if (send_loss) begin
      west_out_band <= OWN_BAND;
      west_out_kind <= STS_LOSS;
      west_out_data <= {21'd0, loss_data};
    end else if (send_window) begin
      west_out_band <= OWN_BAND;
      west_out_kind <= window_live ? STS_WINDOW_LIVE : STS_WINDOW;
      west_out_data <= window_data;
    end
  end

  // BIST fail flags
  assign own_fail = 12'(bist_fail) << (2 * BAND);

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      west_out_fail <= '0;
    end else begin
      west_out_fail <= west_in_fail | own_fail;
    end
  end

  // no slot is overwritten while full
  always_ff @(posedge clk) begin
    if (rst_out_n) begin
      read_slot_kept: assert (!(take_read && read_full && !send_read));
      done_slot_kept: assert (!(take_done && done_full && !send_done));
      loss_slot_kept: assert (!(take_loss && loss_full && !send_loss));
      window_slot_kept: assert (!(take_window && window_full && !send_window));
    end
  end

endmodule
