{
  "top": "fts_top",
  "files": [
    "rtl/fts_pkg.sv",
    "rtl/fts_clock_gate.sv",
    "rtl/fts_sine_table.sv",
    "rtl/fts_bin_line.sv",
    "rtl/fts_bin.sv",
    "rtl/fts_tile.sv",
    "rtl/fts_sync2.sv",
    "rtl/fts_sync2_set.sv",
    "rtl/fts_reset_sync.sv",
    "rtl/fts_ring_node.sv",
    "rtl/fts_ring_bridge.sv",
    "rtl/fts_delay_ram.sv",
    "rtl/fts_coef_ram.sv",
    "rtl/fts_delay_ctrl.sv",
    "rtl/fts_sequencer.sv",
    "rtl/fts_regs.sv",
    "rtl/fts_crossbar.sv",
    "rtl/fts_reduction.sv",
    "rtl/fts_bist.sv",
    "rtl/fts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fts_tb",
    "files": [
      "tb/fts_tb.sv"
    ],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=saturate",
      "+test=chirp",
      "+test=ring",
      "+test=first_prefetch",
      "+test=spacing",
      "+test=bist",
      "+test=reset_alone",
      "+test=reset_write +seed=1",
      "+test=reset_read +seed=2",
      "+test=status_flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fts_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fts_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fts_top/config.mk",
    "sdc": [
      "flow/fts_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 15
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
