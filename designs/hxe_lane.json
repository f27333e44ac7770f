{
  "top": "hxe_lane",
  "files": [
    "rtl/hxe_clock_gate.sv",
    "rtl/hxe_sram_512x64.sv",
    "rtl/hxe_lane_ports.sv",
    "rtl/hxe_lane_request.sv",
    "rtl/hxe_lane_store.sv",
    "rtl/hxe_lane_demod.sv",
    "rtl/hxe_lane_envelope.sv",
    "rtl/hxe_lane_moment.sv",
    "rtl/hxe_lane_update.sv",
    "rtl/hxe_lane_drain.sv",
    "rtl/hxe_lane_status.sv",
    "rtl/hxe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hxe_lane_tb",
    "files": [
      "tb/hxe_bench_pkg.sv",
      "tb/hxe_lane_check.sv",
      "tb/hxe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=collisions",
      "+test=odd",
      "+test=drain",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hxe_lane/config.mk",
    "sdc": [
      "constraints/hxe_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
