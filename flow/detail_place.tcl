source [file join [file dirname [info script]] common.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ELECTRICAL REPAIR
# Port buffers first, then slew, load and fan-out repair, which also builds
# the buffer tree of scan_en out to every SE pin.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex [split $tie_low_cell /] 0]/L
repair_tie_fanout -separation 2 [lindex [split $tie_high_cell /] 0]/H

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $out_dir/slack_before_repair.rpt
report_tns >> $out_dir/slack_before_repair.rpt
report_failing_paths -format tsv -file $out_dir/failing_before_repair.tsv

# SETUP REPAIR
# The late paths get sizes, SLVT twins and buffers here, before the clock
# tree, so that the tree starts from a placement that meets the clock.
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# THRESHOLD SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
set report [open $out_dir/vt_share.rpt w]
puts $report [format "cells %d\nSLVT %d\nSLVT share %.4f\nlimit %.2f" $cells $slvt [expr {double($slvt) / $cells}] $slvt_share_limit]
close $report
if {$slvt > $slvt_share_limit * $cells} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over the limit"
}

# SUPPLY PINS
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# CONSTRAINTS
estimate_parasitics -placement
tee -file $out_dir/check_setup.rpt {check_setup -verbose}
if {![check_setup]} {
  error "the constraints leave gaps, see $out_dir/check_setup.rpt"
}

write_verilog -remove_cells [list $tap_cell] $out_dir/$design_top.v
save_stage
