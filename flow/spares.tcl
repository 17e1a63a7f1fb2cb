source [file join [file dirname [info script]] common.tcl]

# SPARE CELLS
# The clusters of the plan go in after the grid and before any logic is
# placed, fixed, so that the placer spreads the logic round them and no later
# step moves them. The macros, the keep-out and the rows are found by query;
# a cluster whose place falls in the keep-out, a macro's halo or a pin channel,
# or whose cells do not fit on its rows, stops the stage.

set row_height [um [[[lindex [$block getRows] 0] getBBox] getDY]]

# Boxes that no cluster may touch: the placement blockages, each macro grown
# by the pair halo, and each pin channel between
# the two facing macros of a pair, out to the ends of their halos.
set forbidden {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list keep-out [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  lappend forbidden [list "halo of $name" [expr {$x0 - $pair_halo}] [expr {$y0 - $pair_halo}] \
    [expr {$x1 + $pair_halo}] [expr {$y1 + $pair_halo}]]
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {abs($oy0 - $y0) < 1e-3 && $ox0 >= $x1 - 1e-3 && $ox0 - $x1 <= $pair_channel + 1.0} {
      lappend forbidden [list "pin channel of $name" $x1 [expr {$y0 - $pair_halo}] $ox0 [expr {$y1 + $pair_halo}]]
    }
  }
}

proc boxes_overlap {a b} {
  return [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0]) > 1e-3 &&
                min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]) > 1e-3}]
}

# The row that starts at height y and runs across x0..x1, or an error.
proc row_at {y x0 x1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {abs([um [$box yMin]] - $y) < 1e-3 && [um [$box xMin]] <= $x0 + 1e-3 && [um [$box xMax]] >= $x1 - 1e-3} {
      return $row
    }
  }
  error [format "no row runs across %.3f to %.3f um at %.3f um" $x0 $x1 $y]
}

# Intervals (um) of the row at height y that placed cells already take.
proc taken_in_row {y x0 x1} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[um [$box yMax]] <= $y + 1e-3 || [um [$box yMin]] >= $y + $::row_height - 1e-3} continue
    if {[um [$box xMax]] <= $x0 + 1e-3 || [um [$box xMin]] >= $x1 - 1e-3} continue
    lappend taken [list [um [$box xMin]] [um [$box xMax]]]
  }
  return [lsort -real -index 0 $taken]
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "the clock port has no net"
}
set db [ord::get_db]
set report [open $out_dir/spares.rpt w]
puts $report "cluster\tinstance\tcell\tx_um\ty_um"
set spare_cells {}
set tie_nets {}
foreach place $spare_places {
  lassign $place cluster cluster_x cluster_y
  set cluster_box [list $cluster_x $cluster_y [expr {$cluster_x + $spare_cluster_width}] \
    [expr {$cluster_y + [llength $spare_rows] * $row_height}]]
  foreach box $forbidden {
    if {[boxes_overlap $cluster_box [lrange $box 1 4]]} {
      error "cluster $cluster at ($cluster_x, $cluster_y) lies in the [lindex $box 0]"
    }
  }

  # Placement, row by row from the corner, past the cells already there.
  set members {}
  set row_number 0
  foreach row_cells $spare_rows {
    set y [expr {$cluster_y + $row_number * $row_height}]
    set x_end [expr {$cluster_x + $spare_cluster_width}]
    set row [row_at $y $cluster_x $x_end]
    set site_width [um [[$row getSite] getWidth]]
    set row_x0 [um [[$row getBBox] xMin]]
    set taken [taken_in_row $y $cluster_x $x_end]
    set x [expr {$row_x0 + ceil(($cluster_x - $row_x0) / $site_width - 1e-6) * $site_width}]
    foreach {slot master_name} $row_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name is in no library"
      }
      set width [um [$master getWidth]]
      foreach interval $taken {
        lassign $interval t0 t1
        if {$x < $t1 - 1e-3 && $x + $width > $t0 + 1e-3} {
          set x [expr {$row_x0 + ceil(($t1 - $row_x0) / $site_width - 1e-6) * $site_width}]
        }
      }
      if {$x + $width > $x_end + 1e-3} {
        error "cluster $cluster: $slot does not fit on its row at $y um within $spare_cluster_width um"
      }
      set name ${spare_prefix}${cluster}_$slot
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      lappend members [list $slot $inst]
      puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $cluster $name $master_name $x $y]
      set x [expr {$x + $width}]
    }
    incr row_number
  }

  # Connections: flop clocks to the clock; every other input, in row order,
  # to the low tie cells in turn.
  set ties {}
  foreach member $members {
    lassign $member slot inst
    if {[[$inst getMaster] getName] eq $tie_low_cell} {
      set net [odb::dbNet_create $block ${spare_prefix}${cluster}_${slot}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
      lappend tie_nets [$net getName]
    }
  }
  if {![llength $ties]} {
    error "cluster $cluster has no low tie cell"
  }
  set tie_index 0
  set tie_loads 0
  foreach member $members {
    lassign $member slot inst
    lappend spare_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
        $iterm connect $clock_net
        continue
      }
      if {$tie_loads == $spare_tie_fanout} {
        incr tie_index
        set tie_loads 0
      }
      if {$tie_index >= [llength $ties]} {
        error "cluster $cluster has more spare inputs than its tie cells may hold"
      }
      $iterm connect [lindex $ties $tie_index]
      incr tie_loads
    }
  }
}
close $report
global_connect

# The resizer and the repair steps leave the spares as they are. The flops
# get the same hold once the clock tree stands, since the tree builder stops
# at a sink that may not be touched.
set held {}
foreach name $spare_cells {
  if {[[[$block findInst $name] getMaster] getName] ni [dict values [dict create {*}$scan_swap]]} {
    lappend held $name
  }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $tie_nets]

save_stage
