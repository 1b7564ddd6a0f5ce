{
  "top": "gre",
  "files": [
    "rtl/gre_reset_sync.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_sram_256x32.sv",
    "rtl/gre_sram_256x128.sv",
    "rtl/gre_csr.sv",
    "rtl/gre_rpt_ingest.sv",
    "rtl/gre_rpt_table.sv",
    "rtl/gre_cmd_rx.sv",
    "rtl/gre_fetch.sv",
    "rtl/gre_codebook.sv",
    "rtl/gre_beam_rf.sv",
    "rtl/gre_seq.sv",
    "rtl/gre_corr_lane.sv",
    "rtl/gre_corr_store.sv",
    "rtl/gre_log2.sv",
    "rtl/gre_group_eval.sv",
    "rtl/gre_ranker.sv",
    "rtl/gre_res_tx.sv",
    "rtl/gre.sv"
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
      "model/gre_model_pkg.sv",
      "tb/gre_tb_pkg.sv",
      "tb/gre_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/gre_model_pkg.sv",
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
