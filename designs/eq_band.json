{
  "top": "eq_band",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_sine_table.sv",
    "rtl/eq_fir.sv",
    "rtl/eq_tap_update.sv",
    "rtl/eq_error.sv",
    "rtl/eq_rotator.sv",
    "rtl/eq_carrier.sv",
    "rtl/eq_equalizer.sv",
    "rtl/eq_sram.sv",
    "rtl/eq_capture.sv",
    "rtl/eq_demap.sv",
    "rtl/eq_band_ctrl.sv",
    "rtl/eq_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tabla_eq_tb",
    "files": [
      "rtl/eq_reset_sync.sv",
      "rtl/eq_reset_drain.sv",
      "rtl/eq_reg_port.sv",
      "rtl/eq_reg_bridge.sv",
      "rtl/eq_sequencer.sv",
      "rtl/eq_lock.sv",
      "rtl/eq_bist.sv",
      "rtl/eq_tap.sv",
      "rtl/eq_spine_arbiter.sv",
      "rtl/eq_spine_stage.sv",
      "rtl/tabla_eq.sv",
      "tb/tabla_eq_tb_pkg.sv",
      "tb/tabla_eq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/acq16_expect.mem",
      "tests/cases/acq16_stream.mem",
      "tests/cases/collide_expect.mem",
      "tests/cases/noinput_expect.mem",
      "tests/cases/noinput_stream.mem",
      "tests/cases/sustained_expect.mem",
      "tests/cases/sustained_stream.mem",
      "tests/cases/virus_expect.mem"
    ],
    "seconds": 40,
    "instance": "dut.u_band0",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=acq16,acq30",
      "+test=reset_core,reset_ack,reset_once",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=collide",
      "+test=noinput",
      "+test=bist",
      "+test=bist +sram_fault=3.0,5.1",
      "+test=quadrant,windows,t3rise",
      "+test=lockreplay,pullin,t3step"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/eq_band.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
