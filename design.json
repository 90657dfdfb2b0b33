{
  "top": "dalea_ifs",
  "files": [
    "rtl/dalea_clock_gate.sv",
    "rtl/dalea_filter_lane.sv",
    "rtl/dalea_forward.sv",
    "rtl/dalea_idct4.sv",
    "rtl/dalea_ifs.sv",
    "rtl/dalea_intake.sv",
    "rtl/dalea_interp.sv",
    "rtl/dalea_inverse.sv",
    "rtl/dalea_rate_select.sv",
    "rtl/dalea_regfile.sv",
    "rtl/dalea_reset_sync.sv",
    "rtl/dalea_result.sv",
    "rtl/dalea_sram_rf.sv",
    "rtl/dalea_sram_sp.sv",
    "rtl/dalea_tap_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dalea_ifs_tb",
    "files": [
      "tb/dalea_ifs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=2",
      "+test=late_window",
      "+test=corners",
      "+test=result_hold",
      "+test=result_random +seed=1",
      "+test=result_random +seed=2",
      "+test=source_stall",
      "+test=config_change",
      "+test=resets",
      "+test=resets +test_mode",
      "+test=bad_packets",
      "+test=result_drain +verify"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dalea_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}