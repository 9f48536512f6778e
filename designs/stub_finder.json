{
  "top": "stub_finder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/finder_control.sv",
    "rtl/frame_decoder.sv",
    "rtl/cluster_ring.sv",
    "rtl/correlator.sv",
    "rtl/stub_sorter.sv",
    "rtl/stub_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.317,
      "target_ns": 8.317
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "event_builder_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/clock_pll.sv",
      "rtl/pll_control.sv",
      "rtl/clock_reset.sv",
      "rtl/register_bridge.sv",
      "rtl/stub_merger.sv",
      "rtl/block_builder.sv",
      "rtl/axi_registers.sv",
      "rtl/event_counters.sv",
      "rtl/event_builder.sv",
      "model/event_builder_model_pkg.sv",
      "tb/event_builder_tb_pkg.sv",
      "tb/event_builder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_finder0",
    "plusargs": [
      "+test=workload +core_period",
      "+test=late_overflow +core_period",
      "+test=errors +core_period",
      "+test=config +core_period",
      "+test=resync +core_period",
      "+test=reset_core +core_period",
      "+test=reset_axi +core_period",
      "+test=axi +core_period",
      "+test=bypass +core_period",
      "+test=ring +core_period",
      "+test=saturation +core_period"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/event_builder_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stub_finder/config.mk",
    "sdc": [
      "constraints/stub_finder.sdc"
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
