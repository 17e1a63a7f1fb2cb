rtl/tpf_pkg.sv
rtl/tpf_clock_gate.sv
rtl/tpf_sram_log.sv
rtl/tpf_sram_index.sv
rtl/tpf_mbist.sv
rtl/tpf_cfg.sv
rtl/tpf_record.sv
rtl/tpf_log.sv
rtl/tpf_stream.sv
rtl/tpf_stream_ctrl.sv
rtl/tpf_degree.sv
rtl/tpf_issue.sv
rtl/tpf_filter.sv
rtl/tpf.sv
