{
  "top": "crepe_tip",
  "files": [
    "rtl/tip_pkg.sv",
    "rtl/tip_clock_gate.sv",
    "rtl/tip_reset_sync.sv",
    "rtl/tip_sram_1p_1024x64.sv",
    "rtl/tip_sram_1p_256x32.sv",
    "rtl/tip_sram_2p_256x32.sv",
    "rtl/tip_sram_2p_256x16.sv",
    "rtl/tip_ingress.sv",
    "rtl/tip_config.sv",
    "rtl/tip_map.sv",
    "rtl/tip_correct.sv",
    "rtl/tip_linebuf.sv",
    "rtl/tip_interp.sv",
    "rtl/tip_tracker_lane.sv",
    "rtl/tip_tracker_divider.sv",
    "rtl/tip_tracker.sv",
    "rtl/tip_ratio.sv",
    "rtl/tip_planck.sv",
    "rtl/tip_egress.sv",
    "rtl/crepe_tip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "crepe_tip_tb",
    "files": [
      "model/tip_model_pkg.sv",
      "tb/tip_stimulus_pkg.sv",
      "tb/tip_bench_if.sv",
      "tb/tip_bench_pkg.sv",
      "tb/crepe_tip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=tall",
      "+test=config",
      "+test=frames",
      "+test=reset",
      "+test=arith",
      "+test=tracker",
      "+test=monitor",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tip_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
