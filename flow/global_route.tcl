set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Every signal layer keeps a quarter of its tracks back for detailed
# routing. The route stops with an error where overflow remains.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
tee -file $out_dir/congestion.rpt [list global_route -verbose -congestion_report_file $out_dir/congestion_map.rpt]
estimate_parasitics -global_routing
write_timing_report $out_dir/before

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# The resizer times its changed nets by placement estimates, and the hold
# buffers and legalization move cells after it, so the routes of the first
# round can read worse. Where they miss the gate below, a second round
# repairs setup on those routes. Run where it was not needed, it resized most
# cells again and the new routes read worse than before it.
estimate_parasitics -global_routing
if {min([worst_slack -max -scene slow], [worst_slack -max -scene fast]) < $route_gate_setup} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}

# REPORTS
estimate_parasitics -global_routing
write_timing_report $out_dir/after
write_clock_report $out_dir/clock.rpt {slow fast}
check_threshold_share $out_dir/vt_share.rpt
report_design_area > $out_dir/area.rpt

# DETAILED ROUTING GATE
# Detailed routing starts only from a global route whose timing is nearly
# met at both corners.
foreach corner {slow fast} {
  foreach {side limit} [list max $route_gate_setup min $route_gate_hold] {
    set slack [worst_slack -$side -scene $corner]
    if {$slack < $limit} {
      error [format "%s %s slack %.1f ps on global routes is under %.1f ps" $corner $side $slack $limit]
    }
  }
}

global_connect
save_stage
