set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
# The router alone may take more threads than the other stages, from
# ROUTE_THREADS where the machine has them to spare.
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_thread_count $::env(ROUTE_THREADS)
}
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers

# GUIDES
# The database keeps no global routes, so they are made again with the
# settings of the global-route stage, which gives the same routes.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route

# DETAILED ROUTE
# Signals stay on M2 to M7. The time limit ends a route that does not
# converge, with its violations left in the report.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this check has
# nothing to hold the nets to. It runs so that a kit with rules shows them.
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]

set report [open $out_dir/route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antenna_violations"
close $report
report_wire_length -summary > $out_dir/wire_length.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage

# TIMING ON EXTRACTED WIRES
# The kit's rules hold one process corner, so one extraction serves both.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$design_top.spef
}
write_timing_report $out_dir/timing
write_clock_report $out_dir/clock.rpt {slow fast}
