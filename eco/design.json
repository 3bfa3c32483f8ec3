{
  "top": "blois_mre",
  "files": [
    "build/blois_mre_eco/src/rtl/mre_pkg.sv",
    "build/blois_mre_eco/src/rtl/mre_sync.sv",
    "build/blois_mre_eco/src/rtl/mre_reset_sync.sv",
    "build/blois_mre_eco/src/rtl/mre_clk_gate.sv",
    "build/blois_mre_eco/src/rtl/mre_sram_128x64.sv",
    "build/blois_mre_eco/src/rtl/mre_sram_256x64.sv",
    "build/blois_mre_eco/src/rtl/mre_stream_in.sv",
    "build/blois_mre_eco/src/rtl/mre_stream_out.sv",
    "build/blois_mre_eco/src/rtl/mre_ctrl.sv",
    "build/blois_mre_eco/src/rtl/mre_linebuf.sv",
    "build/blois_mre_eco/src/rtl/mre_window.sv",
    "build/blois_mre_eco/src/rtl/mre_prefix_add.sv",
    "build/blois_mre_eco/src/rtl/mre_csa_tree.sv",
    "build/blois_mre_eco/src/rtl/mre_product_rows.sv",
    "build/blois_mre_eco/src/rtl/mre_square_rows.sv",
    "build/blois_mre_eco/src/rtl/mre_detect.sv",
    "build/blois_mre_eco/src/rtl/mre_regress.sv",
    "build/blois_mre_eco/src/rtl/mre_divider.sv",
    "build/blois_mre_eco/src/rtl/mre_coef_rf.sv",
    "build/blois_mre_eco/src/rtl/mre_row_delay.sv",
    "build/blois_mre_eco/src/rtl/mre_lane.sv",
    "build/blois_mre_eco/src/rtl/mre_tile_acc.sv",
    "build/blois_mre_eco/src/rtl/mre_tile_map.sv",
    "build/blois_mre_eco/src/rtl/mre_apb_regs.sv",
    "build/blois_mre_eco/src/rtl/blois_mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blois_mre_tb",
    "files": [
      "build/blois_mre_eco/src/tb/mre_tb_patterns.sv",
      "build/blois_mre_eco/src/tb/mre_tb_apb.sv",
      "build/blois_mre_eco/src/tb/mre_tb_source.sv",
      "build/blois_mre_eco/src/tb/mre_tb_sink.sv",
      "build/blois_mre_eco/src/tb/blois_mre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +case=workload +seed=3",
      "+test=flat_phases",
      "+test=short_stripes",
      "+test=marker_errors",
      "+test=config_change",
      "+test=tiles +verilator+rand+reset+2 +verilator+seed+3",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.c",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blois_mre/config.tcl",
    "sdc": [
      "constraints/blois_mre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
