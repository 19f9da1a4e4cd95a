// Port trace of tabla_eq for the comparison of two RTL versions, bound into the top
module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        tck,
  input logic        tms,
  input logic        tdi,
  input logic        trst_n,
  input logic        tdo,
  input logic        reg_req,
  input logic        reg_we,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [31:0] smp_b0_data,
  input logic        smp_b0_valid,
  input logic [23:0] llr_b0_data,
  input logic        llr_b0_valid,
  input logic [31:0] smp_b1_data,
  input logic        smp_b1_valid,
  input logic [23:0] llr_b1_data,
  input logic        llr_b1_valid,
  input logic [31:0] smp_b2_data,
  input logic        smp_b2_valid,
  input logic [23:0] llr_b2_data,
  input logic        llr_b2_valid,
  input logic [31:0] smp_b3_data,
  input logic        smp_b3_valid,
  input logic [23:0] llr_b3_data,
  input logic        llr_b3_valid,
  input logic [31:0] smp_b4_data,
  input logic        smp_b4_valid,
  input logic [23:0] llr_b4_data,
  input logic        llr_b4_valid,
  input logic [31:0] smp_b5_data,
  input logic        smp_b5_valid,
  input logic [23:0] llr_b5_data,
  input logic        llr_b5_valid,
  input logic        scan_en,
  input logic        test_mode,
  input logic [8:0]  scan_in,
  input logic [8:0]  scan_out,

  input logic        core_rst_n,
  input logic        port_rst_n,
  input logic        bist_busy,
  input logic [5:0]  band_rst_n,
  input logic [5:0]  dd_mode,
  input logic [5:0]  dd_off_command
);

  // times in the trace are in picoseconds
  timeunit 1ps;
  timeprecision 1ps;

  // The names and widths must follow the order of the concatenation below,
  // because the comparison splits each sample by this list.
  localparam string PORT_LIST = {
    "clk:1 rst_n:1 reg_clk:1 reg_rst_n:1 tck:1 tms:1 tdi:1 trst_n:1 tdo:1 ",
    "reg_req:1 reg_we:1 reg_addr:12 reg_wdata:32 reg_ack:1 reg_rdata:32 ",
    "smp_b0_data:32 smp_b0_valid:1 llr_b0_data:24 llr_b0_valid:1 ",
    "smp_b1_data:32 smp_b1_valid:1 llr_b1_data:24 llr_b1_valid:1 ",
    "smp_b2_data:32 smp_b2_valid:1 llr_b2_data:24 llr_b2_valid:1 ",
    "smp_b3_data:32 smp_b3_valid:1 llr_b3_data:24 llr_b3_valid:1 ",
    "smp_b4_data:32 smp_b4_valid:1 llr_b4_data:24 llr_b4_valid:1 ",
    "smp_b5_data:32 smp_b5_valid:1 llr_b5_data:24 llr_b5_valid:1 ",
    "scan_en:1 test_mode:1 scan_in:9 scan_out:9"
  };

  wire [455:0] ports = {
    clk, rst_n, reg_clk, reg_rst_n, tck, tms, tdi, trst_n, tdo,
    reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,
    smp_b0_data, smp_b0_valid, llr_b0_data, llr_b0_valid,
    smp_b1_data, smp_b1_valid, llr_b1_data, llr_b1_valid,
    smp_b2_data, smp_b2_valid, llr_b2_data, llr_b2_valid,
    smp_b3_data, smp_b3_valid, llr_b3_data, llr_b3_valid,
    smp_b4_data, smp_b4_valid, llr_b4_data, llr_b4_valid,
    smp_b5_data, smp_b5_valid, llr_b5_data, llr_b5_valid,
    scan_en, test_mode, scan_in, scan_out
  };

  // trace file
  int trace = 0;
  longint edges [3] = '{0, 0, 0};
  logic [455:0] last [3];

  initial begin
    string path;
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      $fdisplay(trace, "ports %s", PORT_LIST);
    end
  end

  // A line is written only when a sample differs from the one before it on
  // the same clock, so a line stands for every edge up to the next one.
  task automatic sample(int index, string name);
    if (trace != 0 && (edges[index] == 0 || ports != last[index])) begin
      $fdisplay(trace, "%s %0d %0d %h", name, edges[index], $time, ports);
    end
    last[index] = ports;
    edges[index]++;
  endtask

  always @(posedge clk) sample(0, "clk");
  always @(posedge reg_clk) sample(1, "reg_clk");
  always @(posedge tck) sample(2, "tck");

  // decision-directed mode per band
  int dd_rise [6] = '{default: 0};
  int dd_fall [6] = '{default: 0};
  int dd_reset_fall [6] = '{default: 0};
  int dd_unlock_fall [6] = '{default: 0};
  int dd_return [6] = '{default: 0};
  bit dd_off [6] = '{default: 0};
  logic [5:0] dd_before = '0;
  logic [5:0] band_rst_before = '0;
  logic [5:0] dd_off_before = '0;

  // Samples are taken before the edge's updates, so a change between two
  // samples was made at the earlier edge, under the reset seen there.
  always @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      if (dd_mode[b] && !dd_before[b]) begin
        dd_rise[b]++;
        if (dd_off[b]) dd_return[b]++;
        dd_off[b] = 1'b0;
      end else if (!dd_mode[b] && dd_before[b]) begin
        if (band_rst_before[b]) begin
          dd_fall[b]++;
          if (dd_off_before[b]) dd_unlock_fall[b]++;
          dd_off[b] = 1'b1;
        end else begin
          dd_reset_fall[b]++;
        end
      end
      if (!band_rst_n[b]) dd_off[b] = 1'b0;
    end
    dd_before = dd_mode;
    band_rst_before = band_rst_n;
    dd_off_before = dd_off_command;
  end

  // BIST runs
  int bist_runs = 0;
  logic busy_before = 1'b0;

  always @(posedge clk) begin
    if (bist_busy && !busy_before) bist_runs++;
    busy_before = bist_busy;
  end

  // resets after power-on
  int core_resets = 0;
  int port_resets = 0;
  int tap_resets = 0;
  bit core_up = 1'b0;
  bit port_up = 1'b0;
  bit tap_up = 1'b0;

  always @(posedge core_rst_n) core_up = 1'b1;
  always @(posedge port_rst_n) port_up = 1'b1;
  always @(posedge trst_n) tap_up = 1'b1;
  always @(negedge core_rst_n) if (core_up) core_resets++;
  always @(negedge port_rst_n) if (port_up) port_resets++;
  always @(negedge trst_n) if (tap_up) tap_resets++;

  // closing lines
  final begin
    if (trace != 0) begin
      for (int b = 0; b < 6; b++) begin
        $fdisplay(trace, "cover band%0d dd_rise %0d dd_fall %0d dd_unlock_fall %0d dd_reset_fall %0d dd_return %0d",
                  b, dd_rise[b], dd_fall[b], dd_unlock_fall[b], dd_reset_fall[b], dd_return[b]);
      end
      $fdisplay(trace, "cover top bist_runs %0d core_resets %0d port_resets %0d tap_resets %0d",
                bist_runs, core_resets, port_resets, tap_resets);
      $fdisplay(trace, "end clk %0d reg_clk %0d tck %0d", edges[0], edges[1], edges[2]);
      $fclose(trace);
    end
  end

endmodule

bind tabla_eq port_trace u_port_trace (
  .*,
  .band_rst_n ({u_band5.rst_n, u_band4.rst_n, u_band3.rst_n, u_band2.rst_n, u_band1.rst_n, u_band0.rst_n}),
  .dd_mode    ({u_band5.dd_mode, u_band4.dd_mode, u_band3.dd_mode, u_band2.dd_mode, u_band1.dd_mode, u_band0.dd_mode}),
  .dd_off_command ({
    u_band5.u_ctrl.acq_valid && u_band5.u_ctrl.acq_cmd == ACQ_DD_OFF, u_band4.u_ctrl.acq_valid && u_band4.u_ctrl.acq_cmd == ACQ_DD_OFF,
    u_band3.u_ctrl.acq_valid && u_band3.u_ctrl.acq_cmd == ACQ_DD_OFF, u_band2.u_ctrl.acq_valid && u_band2.u_ctrl.acq_cmd == ACQ_DD_OFF,
    u_band1.u_ctrl.acq_valid && u_band1.u_ctrl.acq_cmd == ACQ_DD_OFF, u_band0.u_ctrl.acq_valid && u_band0.u_ctrl.acq_cmd == ACQ_DD_OFF
  })
);
