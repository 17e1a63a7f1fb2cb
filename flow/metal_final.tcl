set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# The spares that the change connected keep only their cell and place in
# the spare check.
source [file join [file dirname $::env(STAGE_IN)] spares_used.tcl]

# DATABASE, DEF AND NETLIST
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $out_dir/${design_top}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${design_top}_$corner.spef
}

# REPORTS
# The new and changed paths are reported from the late_hold register and
# into the registers behind the cut points.
write_timing_report $out_dir/timing
write_clock_report $out_dir/clock.rpt {slow fast}
check_threshold_share $out_dir/vt_share.rpt
report_design_area > $out_dir/area.rpt
report_wire_length -summary > $out_dir/wire_length.rpt
set eco_cells [get_cells [lmap name $spare_used {string map {[ \\[ ] \\]} $name}]]
set handle [open $out_dir/change_paths.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scene $corner -through [get_pins -of_objects $eco_cells] \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    puts $handle [format "%-5s %-4s paths %4d worst %s" $corner $side [llength $paths] $worst]
  }
}
close $handle
