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
      "tb/tpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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
