source [file join [file dirname [info script]] common.tcl]

# MACROS BY BANK
# A macro's bank is the last index in its instance name, so pair k holds
# banks 2k and 2k+1 of its kind.
set banks [dict create log {} index {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $log_master_name} {
    set kind log
  } elseif {$master eq $index_master_name} {
    set kind index
  } else {
    continue
  }
  if {![regexp {.*\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in the macro name [$inst getName]"
  }
  dict lappend banks $kind [list $bank $inst]
}
foreach {kind count} {log 16 index 4} {
  set sorted [lsort -integer -index 0 [dict get $banks $kind]]
  if {[llength $sorted] != $count || [lindex $sorted 0 0] != 0 || [lindex $sorted end 0] != $count - 1} {
    error "expected $kind banks 0 to [expr {$count - 1}], found [llength $sorted]"
  }
  dict set banks $kind $sorted
}

# PLACEMENT
# The west macro of a pair is mirrored so that both pin edges face the
# channel. Places snap down to the site and row grid of the core.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set log_width [um [[[ord::get_db] findMaster $log_master_name] getWidth]]
set index_width [um [[[ord::get_db] findMaster $index_master_name] getWidth]]
set macro_height [um [[[ord::get_db] findMaster $log_master_name] getHeight]]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
set placements {}
foreach footprint [pair_footprints $core_box $log_width $index_width $macro_height] {
  lassign $footprint kind pair x y width height
  set macro_width [expr {$kind eq "log" ? $log_width : $index_width}]
  if {$y > $core_y0 && $y + $height < $core_y1} {
    set y [snap_up $y $core_y0 $row_height]
  } else {
    set y [snap_down $y $core_y0 $row_height]
  }
  set west_x [snap_down $x $core_x0 $site_width]
  set east_x [snap_down [expr {$x + $width - $macro_width}] $core_x0 $site_width]
  set west [lindex [dict get $banks $kind] [expr {2 * $pair}] 1]
  set east [lindex [dict get $banks $kind] [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  lappend placements [list $west $footprint west] [list $east $footprint east]
}

# ROWS AROUND MACROS
# Rows stay in the pin channel, a few sites off the pins, for the bank port
# registers and the collars; elsewhere they stop at the pair's halo.
foreach placement $placements {
  lassign $placement inst footprint side
  lassign $footprint kind pair x y width height west south east north
  $inst setPlacementStatus FIRM
  set bounds [$inst getBBox]
  if {$side eq "west"} {
    set east $channel_row_gap
  } else {
    set west $channel_row_gap
  }
  cut_rows_around [list [expr {[um [$bounds xMin]] - $west}] [expr {[um [$bounds yMin]] - $south}] \
    [expr {[um [$bounds xMax]] + $east}] [expr {[um [$bounds yMax]] + $north}]]
}

# REPORT
set report [open $out_dir/macros.rpt w]
foreach placement $placements {
  lassign $placement inst footprint side
  set bounds [$inst getBBox]
  puts $report [format "%-5s pair %d %-4s %-40s %-3s %9.3f %9.3f" [lindex $footprint 0] [lindex $footprint 1] \
    $side [$inst getName] [$inst getOrient] [um [$bounds xMin]] [um [$bounds yMin]]]
}
close $report

save_stage
