{
  "top": "tru_drain",
  "files": [
    "rtl/tru_drain.v",
    "rtl/tru_drain_arbiter.v",
    "rtl/tru_drain_lowest.v",
    "rtl/tru_drain_return.v",
    "rtl/tru_drain_warp.v",
    "rtl/tru_rf64x64.v",
    "rtl/tru_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tru_tb",
    "files": [
      "rtl/tru_axi_slave.v",
      "rtl/tru_rbuf.v",
      "rtl/tru_rbuf_bf16.v",
      "rtl/tru_rbuf_convert.v",
      "rtl/tru_rbuf_fp16.v",
      "rtl/tru_reset_sync.v",
      "rtl/tru_rf128x64.v",
      "rtl/tru_top.v",
      "rtl/tru_top_counter.v",
      "rtl/tru_top_station.v",
      "rtl/tru_top_status.v",
      "model/tru_model.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=convert",
      "+test=errors",
      "+test=banks",
      "+test=backpressure",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=pick_rate",
      "+test=pick_bound"
    ],
    "instance": "dut.u_drain"
  },
  "spec": "doc/specification.rst",
  "model": "model/tru_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tru_drain.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}