name,figure,value
tpf,bench_credits_outstanding_peak,3
tpf,bench_first_prefetch_cycles,9
tpf,bench_mbist_cycles,5135
tpf,bench_prefetch_issue_per_kcycle,1000
tpf,bench_single_stream_issue_per_kcycle,500
tpf,bench_single_stream_trigger_per_kcycle,500
tpf,bench_trigger_accept_per_kcycle,500
tpf,bench_wrap_triggers,12400
tpf,cell_area_um2,8562.27
tpf,core_area_um2,33620.1
tpf,die_area_um2,35237.2
tpf,die_aspect_ratio,1.29902
tpf,excepted_endpoints,0
tpf,exceptions,4
tpf,hold_slack_ns,0.011692
tpf,period_ns,1.25
tpf,power_mw,80.9861
tpf,setup_slack_ns,0.046404
tpf,synth_cells,52485
tpf,timed_endpoints,53034
tpf,wire_length_um,664472
