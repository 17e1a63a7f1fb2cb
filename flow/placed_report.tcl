source [file join [file dirname [info script]] common.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TIMING
report_worst_slack -max > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt
report_failing_paths -format tsv -file $out_dir/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# SCAN ENABLE TREE
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $out_dir/scan_enable.rpt w]
puts $report "port net loads [llength [$scan_enable getITerms]]"
close $report

# AREA AND THRESHOLDS
report_design_area > $out_dir/area.rpt
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|SL|L)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set report [open $out_dir/vt_share.rpt w]
dict for {vt count} $counts {
  puts $report [format "%s %d %.4f" $vt $count [expr {double($count) / $cells}]]
}
close $report

# CONGESTION
# A trial global route gives the overflow that the placement leaves; it is
# not kept.
tee -file $out_dir/congestion.rpt {global_route -verbose -allow_congestion}
