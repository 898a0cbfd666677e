{
  "top": "clownfish",
  "files": [
    "rtl/centroid_div.v",
    "rtl/clock_ctrl.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clownfish.v",
    "rtl/clownfish_core.v",
    "rtl/equiv_port.v",
    "rtl/frag_port.v",
    "rtl/group_relay.v",
    "rtl/limit_port.v",
    "rtl/line_assigner.v",
    "rtl/linker.v",
    "rtl/mbist.v",
    "rtl/merge_engine.v",
    "rtl/out_formatter.v",
    "rtl/peak_finder.v",
    "rtl/pix_fifo.v",
    "rtl/pix_if.v",
    "rtl/reg_file.v",
    "rtl/reset_sync.v",
    "rtl/scan_out_mux.v",
    "rtl/spi_slave.v",
    "rtl/sram_512x16.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/stagger_line.v",
    "rtl/synchronizer.v",
    "rtl/trace_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clownfish_tb",
    "files": [
      "tb/clownfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=shift +seed=2",
      "+test=bist",
      "+test=resets +seed=3",
      "+test=spi",
      "+test=tilted+label_reuse",
      "+test=case2+s2+reflections+frame_gap",
      "+test=s2_falling+steep_start+side_piece_steep+side_piece_falling+side_piece_wide+enclosure_below+enclosure_below_wide+enclosure_opened+enclosure_opened_wide",
      "+test=noise+node_moves+node_up+node_up_deep+union_below+peak_sources+union_passed+union_passed_wide+union_passed_deep+union_forked+union_forked_wide",
      "+test=dense+curved+forks_walk",
      "+test=lastknot",
      "+test=labels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clownfish_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
