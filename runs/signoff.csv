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
tpf-800,bench_credits_outstanding_peak,3
tpf-800,bench_first_prefetch_cycles,9
tpf-800,bench_mbist_cycles,5135
tpf-800,bench_prefetch_issue_per_kcycle,1000
tpf-800,bench_single_stream_issue_per_kcycle,500
tpf-800,bench_single_stream_trigger_per_kcycle,500
tpf-800,bench_trigger_accept_per_kcycle,500
tpf-800,bench_wrap_triggers,12400
tpf-800,cell_area_um2,10625.9
tpf-800,clock_period_of_grade,1
tpf-800,core_area_um2,33620.1
tpf-800,die_area_um2,35237.2
tpf-800,die_aspect_ratio,1.29902
tpf-800,excepted_endpoints,0
tpf-800,exceptions,4
tpf-800,hold_slack_ns,0.012113
tpf-800,period_ns,1.25
tpf-800,power_mw,43.9355
tpf-800,power_of_grade,0.720254
tpf-800,setup_slack_ns,0.051341
tpf-800,synth_cells,64560
tpf-800,timed_endpoints,68071
tpf-800,wire_length_um,727726
tpf-900,bench_credits_outstanding_peak,3
tpf-900,bench_first_prefetch_cycles,9
tpf-900,bench_mbist_cycles,5135
tpf-900,bench_prefetch_issue_per_kcycle,1000
tpf-900,bench_single_stream_issue_per_kcycle,500
tpf-900,bench_single_stream_trigger_per_kcycle,500
tpf-900,bench_trigger_accept_per_kcycle,500
tpf-900,bench_wrap_triggers,12400
tpf-900,cell_area_um2,10842.4
tpf-900,clock_period_of_grade,0.9999
tpf-900,core_area_um2,33620.1
tpf-900,die_area_um2,35237.2
tpf-900,die_aspect_ratio,1.29902
tpf-900,excepted_endpoints,0
tpf-900,exceptions,4
tpf-900,hold_slack_ns,0.011255
tpf-900,period_ns,1.111
tpf-900,power_mw,46.5847
tpf-900,power_of_grade,0.705829
tpf-900,setup_slack_ns,0.040415
tpf-900,synth_cells,65004
tpf-900,timed_endpoints,68083
tpf-900,wire_length_um,713585
tpf-eco-800,bench_credits_outstanding_peak,3
tpf-eco-800,bench_first_prefetch_cycles,9
tpf-eco-800,bench_mbist_cycles,5135
tpf-eco-800,bench_prefetch_issue_per_kcycle,1000
tpf-eco-800,bench_single_stream_issue_per_kcycle,500
tpf-eco-800,bench_single_stream_trigger_per_kcycle,500
tpf-eco-800,bench_trigger_accept_per_kcycle,500
tpf-eco-800,bench_wrap_triggers,12400
tpf-eco-800,cell_area_um2,9380.1
tpf-eco-800,clock_period_of_grade,1
tpf-eco-800,core_area_um2,33620.1
tpf-eco-800,die_area_um2,35237.2
tpf-eco-800,die_aspect_ratio,1.29902
tpf-eco-800,excepted_endpoints,0
tpf-eco-800,exceptions,4
tpf-eco-800,hold_slack_ns,0.012968
tpf-eco-800,period_ns,1.25
tpf-eco-800,power_mw,81.9773
tpf-eco-800,setup_slack_ns,0.052086
tpf-eco-800,synth_cells,56755
tpf-eco-800,timed_endpoints,55836
tpf-eco-800,wire_length_um,692444
tpf-eco-900,bench_credits_outstanding_peak,3
tpf-eco-900,bench_first_prefetch_cycles,9
tpf-eco-900,bench_mbist_cycles,5135
tpf-eco-900,bench_prefetch_issue_per_kcycle,1000
tpf-eco-900,bench_single_stream_issue_per_kcycle,500
tpf-eco-900,bench_single_stream_trigger_per_kcycle,500
tpf-eco-900,bench_trigger_accept_per_kcycle,500
tpf-eco-900,bench_wrap_triggers,12400
tpf-eco-900,cell_area_um2,9385.69
tpf-eco-900,clock_period_of_grade,0.9999
tpf-eco-900,core_area_um2,33620.1
tpf-eco-900,die_area_um2,35237.2
tpf-eco-900,die_aspect_ratio,1.29902
tpf-eco-900,excepted_endpoints,0
tpf-eco-900,exceptions,4
tpf-eco-900,hold_slack_ns,0.012379
tpf-eco-900,period_ns,1.111
tpf-eco-900,power_mw,88.3159
tpf-eco-900,setup_slack_ns,0.0357
tpf-eco-900,synth_cells,57650
tpf-eco-900,timed_endpoints,55875
tpf-eco-900,wire_length_um,734598
