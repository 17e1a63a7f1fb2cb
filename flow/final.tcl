set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# DATABASE, DEF AND NETLIST
# The netlist leaves out taps, fill and decap, which have no logic.
save_stage
set physical_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical_cells} {
    lappend physical_cells $master
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$design_top.v

# PARASITICS
# The kit's extraction rules hold one process corner, so the slow and the
# fast SPEF carry the same wires; each is read for its own corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $out_dir/${design_top}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${design_top}_$corner.spef
}

# REPORTS
write_timing_report $out_dir/timing
set summary [write_clock_report $out_dir/clock.rpt {slow fast}]

# The macro branch was set on placement estimates. The routed macro clocks
# must still lead the registers by the 40 ps that hold at the macro inputs
# needs.
set least_lead [dict get $summary fast least_lead]
if {$least_lead < [lindex $macro_clock_lead 0] - 10.0} {
  error [format "macro clock lead at the fast corner is %.1f ps on the routed layout" $least_lead]
}
check_threshold_share $out_dir/vt_share.rpt
report_design_area > $out_dir/area.rpt
report_wire_length -summary > $out_dir/wire_length.rpt
