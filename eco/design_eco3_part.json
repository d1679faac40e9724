{
  "top": "laredo_nlc",
  "files": [
    "build/eco3/part/rtl/nlc_sync.sv",
    "build/eco3/part/rtl/nlc_rst_sync.sv",
    "build/eco3/part/rtl/nlc_icg.sv",
    "build/eco3/part/rtl/nlc_rf128x64.sv",
    "build/eco3/part/rtl/nlc_rf64x64.sv",
    "build/eco3/part/rtl/nlc_table.sv",
    "build/eco3/part/rtl/nlc_pattern.sv",
    "build/eco3/part/rtl/nlc_ta.sv",
    "build/eco3/part/rtl/nlc_asym.sv",
    "build/eco3/part/rtl/nlc_delay.sv",
    "build/eco3/part/rtl/nlc_baseline.sv",
    "build/eco3/part/rtl/nlc_reader.sv",
    "build/eco3/part/rtl/nlc_regs.sv",
    "build/eco3/part/rtl/nlc_regport.sv",
    "build/eco3/part/rtl/laredo_nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laredo_nlc_tb",
    "files": [
      "build/eco3/part/bench/tb/laredo_nlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wander",
      "+test=asperity",
      "+test=latency",
      "+test=window",
      "+test=table_order",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=master",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
