{
  "top": "tru_top",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "aclk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "arst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tru_tb",
    "files": ["model/tru_model.sv", "tb/tru_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=order", "+test=convert", "+test=errors", "+test=banks",
                 "+test=backpressure", "+test=axi", "+test=reset_core", "+test=reset_axi", "+test=reset_both",
                 "+test=pick_rate", "+test=pick_bound"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tru_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "tru_rbuf", "tru_drain"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tru_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
