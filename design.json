{
  "top": "blois_mre",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_clk_gate.sv",
    "rtl/mre_sram_128x64.sv",
    "rtl/mre_sram_256x64.sv",
    "rtl/mre_stream_in.sv",
    "rtl/mre_stream_out.sv",
    "rtl/mre_ctrl.sv",
    "rtl/mre_linebuf.sv",
    "rtl/mre_window.sv",
    "rtl/mre_prefix_add.sv",
    "rtl/mre_csa_tree.sv",
    "rtl/mre_product_rows.sv",
    "rtl/mre_square_rows.sv",
    "rtl/mre_detect.sv",
    "rtl/mre_normalize.sv",
    "rtl/mre_regress.sv",
    "rtl/mre_divider.sv",
    "rtl/mre_coef_rf.sv",
    "rtl/mre_row_delay.sv",
    "rtl/mre_lane.sv",
    "rtl/mre_tile_acc.sv",
    "rtl/mre_tile_map.sv",
    "rtl/mre_apb_regs.sv",
    "rtl/blois_mre.sv"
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
      "tb/mre_tb_patterns.sv",
      "tb/mre_tb_apb.sv",
      "tb/mre_tb_source.sv",
      "tb/mre_tb_sink.sv",
      "tb/blois_mre_tb.sv"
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
