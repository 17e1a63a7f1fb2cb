{
  "top": "tpf",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_sram_log.sv",
    "rtl/tpf_sram_index.sv",
    "rtl/tpf_record.sv",
    "rtl/tpf_log.sv",
    "rtl/tpf_stream.sv",
    "rtl/tpf_stream_ctrl.sv",
    "rtl/tpf_degree.sv",
    "rtl/tpf_issue.sv",
    "rtl/tpf_filter.sv",
    "rtl/tpf_cfg.sv",
    "rtl/tpf_mbist.sv",
    "rtl/tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "pf_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "files": [
      "tb/tpf_bench_pkg.sv",
      "tb/tpf_model_pkg.sv",
      "tb/fakeram7_256x34.sv",
      "tb/fakeram_256x64.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=trigger_rate",
      "+test=filter +then=budget",
      "+test=idle +then=idle_free",
      "+test=mbist +then=wrapped",
      "+test=wrap +then=sweep",
      "+test=errors +then=late_hold",
      "+test=streams",
      "+test=reset_engine +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_link +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_cfg +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+14 +then=late_hold_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tpf_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tpf_func.sdc"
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
