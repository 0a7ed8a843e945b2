{
  "top": "braintree_hsc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.024, "target_ns": 6.024},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "braintree_hsc_tb",
    "files": ["tb/braintree_hsc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +ring_period_ns=40"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hsc_sg13g2.mk", "sdc": ["constraints/hsc_sg13g2.sdc"]},
  "goal": {"figure": "bench_samples_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
