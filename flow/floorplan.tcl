source [file join [file dirname [info script]] common.tcl]

# CELL AREA AFTER SCAN
# Every flop is counted at the size of the scan twin that replaces it later.
set scan_twin [dict create {*}$scan_swap]
set cell_area 0.0
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macro_masters [$master getName]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# MACRO SIZES
set db [ord::get_db]
set log_master [$db findMaster fakeram7_256x34]
set index_master [$db findMaster fakeram_256x64]
if {[dict get $macro_masters fakeram7_256x34] != 16 || [dict get $macro_masters fakeram_256x64] != 4} {
  error "expected 16 log and 4 index macros, found $macro_masters"
}
set log_width [um [$log_master getWidth]]
set index_width [um [$index_master getWidth]]
set macro_height [um [$log_master getHeight]]
set macro_area [expr {16 * $log_width * $macro_height + 4 * $index_width * $macro_height}]

# OUTLINE
# The die is held at the released outline, so that every speed grade drops into the
# same place on the chip. The free area left for the cells is reported beside it.
proc free_area {die_width die_height} {
  global core_margin keepout_area_share keepout_centre log_width index_width macro_height
  set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  set blocked {}
  foreach footprint [pair_footprints $core $log_width $index_width $macro_height] {
    lappend blocked [clip_box [footprint_box $footprint] $core]
  }
  set side [expr {sqrt($keepout_area_share * $die_width * $die_height)}]
  set centre_x [expr {[lindex $keepout_centre 0] * $die_width}]
  set centre_y [expr {[lindex $keepout_centre 1] * $die_height}]
  lappend blocked [list [expr {$centre_x - $side / 2}] [expr {$centre_y - $side / 2}] \
    [expr {$centre_x + $side / 2}] [expr {$centre_y + $side / 2}]]
  set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
  return [expr {$core_area - [union_area $blocked]}]
}

lassign $die_size die_width die_height
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
foreach {length step} [list $core_height $row_height $core_width [expr {2 * $site_width}]] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "outline: core side $length um is no whole number of $step um steps"
  }
}

# The north log row must clear the keep-out's top edge.
set side [expr {sqrt($keepout_area_share * $die_width * $die_height)}]
set keepout_top [expr {[lindex $keepout_centre 1] * $die_height + $side / 2}]
if {$die_height - $core_margin - $macro_height < $keepout_top + 0.5} {
  error "outline: the north log row overlaps the keep-out"
}
set free [free_area $die_width $die_height]
set utilization [expr {$cell_area / $free}]
if {$utilization > $utilization_limit} {
  error [format "outline: cells fill %.3f of the free area, over %.3f" $utilization $utilization_limit]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# The square is snapped to whole rows and sites, so the rows cut clean round it.
set keepout_x0 [expr {$core_margin + round(([lindex $keepout_centre 0] * $die_width - $side / 2 - $core_margin) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_margin + round(([lindex $keepout_centre 1] * $die_height - $side / 2 - $core_margin) / $row_height) * $row_height}]
set keepout_x1 [expr {$keepout_x0 + round($side / $site_width) * $site_width}]
set keepout_y1 [expr {$keepout_y0 + round($side / $row_height) * $row_height}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
create_blockage -region $keepout
# The routing blockage stands a little wider, since the grid's straps stop
# just inside a blockage's edge.
set obstruction [list [expr {$keepout_x0 - $keepout_routing_margin}] [expr {$keepout_y0 - $keepout_routing_margin}] \
  [expr {$keepout_x1 + $keepout_routing_margin}] [expr {$keepout_y1 + $keepout_routing_margin}]]
foreach layer $keepout_layers {
  create_obstruction -region $obstruction -layer $layer
}
# Rows stop one row short of the routing blockage, so no rail runs along its edge.
cut_rows_around [list [expr {[lindex $obstruction 0] - $row_height}] [expr {[lindex $obstruction 1] - $row_height}] \
  [expr {[lindex $obstruction 2] + $row_height}] [expr {[lindex $obstruction 3] + $row_height}]]

# REPORT
set report [open $out_dir/outline.rpt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "aspect %.3f" [expr {$die_width / $die_height}]]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
puts $report [format "free_area_um2 %.1f" $free]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "utilization %.4f" $utilization]
close $report

save_stage
