source [file join [file dirname [info script]] common.tcl]

# ROUTING LAYERS AND WIRES
# Clock wires are estimated on M5, where the tree will run, not at the
# platform's mean.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# STREAM BAND
# The band between the log rows, less the keep-out, takes a partial blockage
# for global placement alone, so that the placer leaves part of its room to
# the repairs that follow. Detailed placement and repair never see it.
set log_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $log_master_name} {
    set box [$inst getBBox]
    lappend log_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set log_rows [lsort -unique -integer [lmap box $log_boxes {lindex $box 1}]]
if {[llength $log_rows] != 2} {
  error "stream band: the log macros stand in [llength $log_rows] rows"
}
set halo [expr {round($pair_halo * $dbu)}]
set band_x0 [expr {[tcl::mathfunc::min {*}[lmap box $log_boxes {lindex $box 0}]] - $halo}]
set band_y0 [expr {[tcl::mathfunc::max {*}[lmap box $log_boxes {expr {[lindex $box 1] == [lindex $log_rows 0] ? [lindex $box 3] : 0}}]] + $halo}]
set band_x1 [[$block getCoreArea] xMax]
set band_y1 [expr {[lindex $log_rows 1] - $halo}]
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
if {[llength $keepouts] != 1} {
  error "stream band: [llength $keepouts] placement blockages, where the keep-out is one"
}
set keepout [lindex $keepouts 0]
set ko_x0 [$keepout xMin]
set ko_y0 [$keepout yMin]
set ko_x1 [$keepout xMax]
set ko_y1 [$keepout yMax]
set band_boxes [list \
  [list $band_x0 $band_y0 $ko_x0 $band_y1] \
  [list $ko_x1 $band_y0 $band_x1 $band_y1] \
  [list $ko_x0 $band_y0 $ko_x1 [expr {min($ko_y0, $band_y1)}]] \
  [list $ko_x0 [expr {max($ko_y1, $band_y0)}] $ko_x1 $band_y1]]
set band_blockages {}
foreach box $band_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $band_placement_density
    lappend band_blockages $blockage
  }
}
puts [format "stream band: %d boxes at %d%% from (%.2f, %.2f) to (%.2f, %.2f) um" [llength $band_blockages] \
  $band_placement_density [expr {$band_x0 / double($dbu)}] [expr {$band_y0 / double($dbu)}] \
  [expr {$band_x1 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_design_area > $out_dir/area.rpt
report_worst_slack -max > $out_dir/slack.rpt
report_tns >> $out_dir/slack.rpt

save_stage
