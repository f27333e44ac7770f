{
  "top": "hxe_top",
  "files": [
    "rtl/hxe_cordic_pkg.sv",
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
    "rtl/hxe_lane.sv",
    "rtl/hxe_axi_slave.sv",
    "rtl/hxe_cordic_vector.sv",
    "rtl/hxe_counter.sv",
    "rtl/hxe_divider.sv",
    "rtl/hxe_drain_gather.sv",
    "rtl/hxe_envelope.sv",
    "rtl/hxe_frame_ctrl.sv",
    "rtl/hxe_multiplier.sv",
    "rtl/hxe_phase_gen.sv",
    "rtl/hxe_pixel_pins.sv",
    "rtl/hxe_refine.sv",
    "rtl/hxe_regfile.sv",
    "rtl/hxe_reset_delay.sv",
    "rtl/hxe_reset_sync.sv",
    "rtl/hxe_result_queue.sv",
    "rtl/hxe_shadow.sv",
    "rtl/hxe_spine_stage.sv",
    "rtl/hxe_stream_split.sv",
    "rtl/hxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hxe_top_tb",
    "files": [
      "tb/hxe_bench_pkg.sv",
      "tb/hxe_lane_check.sv",
      "tb/hxe_axi_master.sv",
      "tb/hxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=envelope",
      "+test=filters",
      "+test=drain_hold",
      "+test=core_reset",
      "+test=reset_transfers",
      "+test=axi_reset",
      "+test=frames",
      "+test=continuous",
      "+test=registers",
      "+test=backpressure",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "hxe_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hxe_top/config.mk",
    "sdc": [
      "constraints/hxe_top_func.sdc"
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
