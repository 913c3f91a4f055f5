{
  "top": "urtica_ren",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "urtica_ren_tb",
    "files": ["tb/urtica_ren_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=exhaust",
      "+test=mispredict",
      "+test=recovery",
      "+test=parity",
      "+test=resets",
      "+test=regport",
      "+test=lockstep",
      "+test=dispatch_handshake",
      "+test=head_refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["fakeram_32x46", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_rename_rate_pct", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Pipelined and Out-of-Order Execution",
      "Séquencement et exécution (pipelines superscalaires)"
    ]
  }
}
