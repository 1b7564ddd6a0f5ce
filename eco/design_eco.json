{
  "top": "gre",
  "files": [
    "build/eco/src/rtl/gre_reset_sync.sv",
    "build/eco/src/rtl/gre_clock_gate.sv",
    "build/eco/src/rtl/gre_sram_256x32.sv",
    "build/eco/src/rtl/gre_sram_256x128.sv",
    "build/eco/src/rtl/gre_csr.sv",
    "build/eco/src/rtl/gre_rpt_ingest.sv",
    "build/eco/src/rtl/gre_rpt_table.sv",
    "build/eco/src/rtl/gre_cmd_rx.sv",
    "build/eco/src/rtl/gre_fetch.sv",
    "build/eco/src/rtl/gre_codebook.sv",
    "build/eco/src/rtl/gre_beam_rf.sv",
    "build/eco/src/rtl/gre_seq.sv",
    "build/eco/src/rtl/gre_corr_lane.sv",
    "build/eco/src/rtl/gre_corr_store.sv",
    "build/eco/src/rtl/gre_log2.sv",
    "build/eco/src/rtl/gre_group_eval.sv",
    "build/eco/src/rtl/gre_ranker.sv",
    "build/eco/src/rtl/gre_res_tx.sv",
    "build/eco/src/rtl/gre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gre_tb",
    "files": [
      "build/eco/src/model/gre_model_pkg.sv",
      "build/eco/src/tb/gre_tb_pkg.sv",
      "build/eco/src/tb/gre_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=correlation +seed=2",
      "+test=range +seed=3",
      "+test=cfg_reset +seed=4",
      "+test=reset_phases +seed=5",
      "+test=reset_length +seed=6",
      "+test=epochs +seed=7",
      "+test=malformed +seed=8",
      "+test=backpressure +seed=9",
      "+test=random +seed=10",
      "+test=codebook_replace +seed=11",
      "+test=write_timing +seed=12 +then=limit_reset,limit_zero,limit_edge,limit_triple,limit_repeat,limit_change,limit_midset,limit_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/gre_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_set",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
