{
  "top": "sittang_demap",
  "files": [
    "rtl/demap_pkg.sv",
    "rtl/demap_reset_sync.sv",
    "rtl/demap_clock_gate.sv",
    "rtl/demap_sram_256x48.sv",
    "rtl/demap_sram_64x64.sv",
    "rtl/demap_input.sv",
    "rtl/demap_qdelay.sv",
    "rtl/demap_cell_buffer.sv",
    "rtl/demap_config.sv",
    "rtl/demap_point_table.sv",
    "rtl/demap_line_search.sv",
    "rtl/demap_transform.sv",
    "rtl/demap_candidates.sv",
    "rtl/demap_lane.sv",
    "rtl/demap_min_tree.sv",
    "rtl/demap_llr.sv",
    "rtl/demap_output_fifo.sv",
    "rtl/demap_status.sv",
    "rtl/sittang_demap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sittang_demap_tb",
    "files": [
      "tb/sittang_demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=modes",
      "+test=qdelay",
      "+test=config_order",
      "+test=errors",
      "+test=reset",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=workload",
      "+test=nuc",
      "+test=strips",
      "+test=drain",
      "+test=weighted"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sittang_demap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the RCQD demapper ASIP paper"
    ]
  }
}
