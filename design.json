{
  "top": "conc_core",
  "files": [
    "rtl/conc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/fc_decode.sv",
    "rtl/fe_input.sv",
    "rtl/lat_store.sv",
    "rtl/stub_window.sv",
    "rtl/readout.sv",
    "rtl/derand.sv",
    "rtl/frame_arb.sv",
    "rtl/ctl_port.sv",
    "rtl/ctl_regs.sv",
    "rtl/conc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_ctl",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conc_core_tb",
    "files": [
      "tb/conc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_in.hex",
      "tests/cases/model_out.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=orbit",
      "+test=latency_limits",
      "+test=main_reset",
      "+test=ctl_reset",
      "+test=resync",
      "+test=overflow",
      "+test=close_accepts",
      "+test=align",
      "+test=registers",
      "+test=vectors",
      "+test=classes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/conc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
