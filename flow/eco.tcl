set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_thread_count $::env(ROUTE_THREADS)
}
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_and_time {stem} {
  global platform_dir out_dir design_top
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design_top.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$design_top.spef
  }
  write_timing_report $out_dir/$stem
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# WHAT IS LEFT
# The routed database is timed on extracted wires at both corners. With no
# setup, hold, slew or load violation, the worst setup slack at SS at least
# eco_setup_margin and a clean route, it passes on unchanged.
extract_and_time before
set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack -$side -scene $corner] < 0} {
      lappend misses "$corner $side"
    }
  }
}
if {![llength $misses] && [worst_slack -max -scene slow] < $eco_setup_margin} {
  lappend misses "slow max under $eco_setup_margin ps"
}
if {[electrical_violations] > 0} {
  lappend misses electrical
}

# The flow times both corners in one session, where every input's budget
# counts from one reference register for both. Sign-off times one corner at
# a time and takes, at the fast corner, a register whose early arrival can
# lie 10 to 15 ps earlier, which shortens the hold of every input path by
# as much. Input paths therefore keep port_hold_margin in hand at FF.
proc short_input_paths {} {
  set ends [find_timing_paths -path_delay min -scene fast -from [all_inputs -no_clocks] \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max $::port_hold_margin]
  return [lmap end $ends {list [get_property $end endpoint] [get_property $end slack]}]
}
if {[llength [short_input_paths]]} {
  lappend misses "input hold"
}
set route_report [file join [file dirname $::env(STAGE_IN)] route.rpt]
set handle [open $route_report]
regexp {router violations ([0-9]+)} [read $handle] -> router_violations
close $handle
if {$router_violations > 0} {
  lappend misses router
}

# An unchanged database is copied, not written again, since the extraction
# above has dropped the router's patches from the one in memory.
set report [open $out_dir/eco.rpt w]
if {![llength $misses]} {
  puts $report "no violations on the routed database, no change"
  close $report
  set stem [file rootname $::env(STAGE_IN)]
  foreach extension {odb def} {
    file copy -force $stem.$extension $out_dir/$design_top.$extension
    file mtime $out_dir/$design_top.$extension [clock seconds]
  }
  file copy -force $route_report $out_dir/route.rpt
  exit
}
puts $report "violations: [join $misses {, }]"

# REPAIR
# Cells that stand keep their places. Repairs add, remove and resize cells,
# the legalizer moves only the new and resized ones, and every net whose
# pins changed or moved loses its wires, so the router draws it again.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 2
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin 0

# Each input path short of port_hold_margin gets delay buffers in front of
# its register, one for every hold_delay_step of the shortfall.
set delay_buffers 0
foreach end [short_input_paths] {
  lassign $end pin slack
  set count [expr {int(ceil(($port_hold_margin - $slack) / $hold_delay_step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net
    incr delay_buffers
  }
}
puts $report "delay buffers on input paths $delay_buffers"

set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "cells changed or added [llength $moved], nets rerouted [dict size $touched]"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $fill_cells
global_connect
check_placement -verbose
puts $report "router violations $violations"
close $report
set route [open $out_dir/route.rpt w]
puts $route "router violations $violations"
close $route

save_stage
extract_and_time after
