set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# FILL
# Decap cells take every gap that they fit, filler cells the rest. Fill goes
# in ahead of detailed routing, because the decap cells carry M1
# obstructions that the router must see.
filler_placement $fill_cells
global_connect
check_placement -verbose

set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master -> kind]} {
    dict incr counts $kind
  }
}
set report [open $out_dir/fill.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report

save_stage
