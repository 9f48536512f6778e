{
  "top": "event_builder",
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
    "rtl/stub_finder.sv",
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
    "rtl/event_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "event_builder_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=late_overflow",
      "+test=errors",
      "+test=config",
      "+test=resync",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=bypass",
      "+test=ring",
      "+test=saturation",
      "+test=resync_cut"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/event_builder_model_pkg.sv",
  "macros": [
    "clock_pll",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "stub_finder"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/event_builder/config.mk",
    "sdc": [
      "constraints/event_builder_func.sdc"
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
