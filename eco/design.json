{
  "top": "precoder_node",
  "files": [
    "build/eco/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "precoder_node_tb",
    "files": [
      "tb/precoder_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_sweep",
      "+test=random_ready +seed=1",
      "+test=ring_ready +seed=2",
      "+test=tx_ready +seed=3",
      "+test=load_mid +seed=4",
      "+test=partial",
      "+test=clk_reset +seed=5",
      "+test=pclk_reset +seed=6",
      "+test=resets +seed=7",
      "+test=apb",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/precoder_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
