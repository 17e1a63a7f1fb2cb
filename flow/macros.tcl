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
# channel. A macro's x snaps to the site grid. Its y snaps to a row that
# also puts the pins on M4 tracks, since the router finds no way into a pin
# between two tracks; with rows of 0.27 um and tracks of 0.048 um that is
# every 2.16 um.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set log_master [[ord::get_db] findMaster $log_master_name]
set index_master [[ord::get_db] findMaster $index_master_name]
set log_width [um [$log_master getWidth]]
set index_width [um [$index_master getWidth]]
set macro_height [um [$log_master getHeight]]

# Pin centres within each master, as offsets on the M4 track pitch (dbu).
set pin_layer [$tech findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin - track_step
proc pin_phase {master} {
  global pin_layer track_step
  set phases {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend phases [expr {(([$box yMin] + [$box yMax]) / 2) % $track_step}]
        }
      }
    }
  }
  set phases [lsort -unique -integer $phases]
  if {[llength $phases] != 1} {
    error "pins of [$master getName] lie on [llength $phases] different track phases"
  }
  return [lindex $phases 0]
}
set pin_phases [dict create log [pin_phase $log_master] index [pin_phase $index_master]]

# The row nearest y (um) in the given direction, up or down, on which the
# pins of a macro of this kind meet the tracks.
proc track_row {kind y direction} {
  global core_y0 row_height track_origin track_step pin_phases
  set row [expr {$direction eq "up" ? int(ceil(($y - $core_y0) / $row_height - 1e-6))
                                    : int(floor(($y - $core_y0) / $row_height + 1e-6))}]
  set step [expr {$direction eq "up" ? 1 : -1}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set candidate [dbu [expr {$core_y0 + $row * $row_height}]]
    if {($candidate + [dict get $pin_phases $kind] - $track_origin) % $track_step == 0} {
      return [um $candidate]
    }
    incr row $step
  }
  error "no row near $y um puts the pins of the $kind macros on tracks"
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
set placements {}
foreach footprint [pair_footprints $core_box $log_width $index_width $macro_height] {
  lassign $footprint kind pair x y width height
  set macro_width [expr {$kind eq "log" ? $log_width : $index_width}]
  set y [track_row $kind $y [expr {$y + $height < $core_y1 - 1e-6 ? "up" : "down"}]]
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
# registers and the collars; elsewhere they stop at the pair's halo. A pair
# at the core edge takes the rows out to that edge too, so that the strip
# that the track rows leave between the macros and the edge holds no cells.
foreach placement $placements {
  lassign $placement inst footprint side
  lassign $footprint kind pair x y width height west south east north
  $inst setPlacementStatus FIRM
  lassign [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] \
    [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]] x0 y0 x1 y1
  set x0 [expr {$west == 0 ? $core_x0 : $x0 - $west}]
  set y0 [expr {$south == 0 ? $core_y0 : $y0 - $south}]
  set x1 [expr {$east == 0 ? $core_x1 : $x1 + $east}]
  set y1 [expr {$north == 0 ? $core_y1 : $y1 + $north}]
  if {$side eq "west"} {
    set x1 [expr {[um [[$inst getBBox] xMax]] + $channel_row_gap}]
  } else {
    set x0 [expr {[um [[$inst getBBox] xMin]] - $channel_row_gap}]
  }
  cut_rows_around [list $x0 $y0 $x1 $y1]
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
