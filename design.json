{
  "top": "dmap",
  "files": [
    "rtl/dmap.sv",
    "rtl/dmap_cell_fifo.sv",
    "rtl/dmap_demap.sv",
    "rtl/dmap_distribution.sv",
    "rtl/dmap_ext_link.sv",
    "rtl/dmap_fill.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_level_table.sv",
    "rtl/dmap_llr.sv",
    "rtl/dmap_llr_queue.sv",
    "rtl/dmap_parser.sv",
    "rtl/dmap_read_select.sv",
    "rtl/dmap_reducer.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_sequencer.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_writeback.sv",
    "rtl/ihp/dmap_clock_gate.sv",
    "rtl/ihp/dmap_sram_1024x64.sv",
    "rtl/ihp/dmap_sram_2048x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cell_clk",
      "period_ns": 18.08,
      "target_ns": 18.08
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cell_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "tb/dmap_tb_pkg.sv",
      "tb/dmap_tb_decoder.sv",
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/window_two_pass"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=backpressure +seed=2",
      "+test=config_change +seed=3",
      "+test=saturation +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_cell +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=reset_both +seed=8",
      "+test=slow_decoder +seed=9",
      "+test=sweep +seed=10",
      "+test=erasure +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}