source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# LIBRARIES AND DESIGN
# A stage that sets timing_corners to {slow fast} before it sources this file
# times both corners; the others time the slow one alone.
if {[info exists timing_corners] && [llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  # The fast XOR and XNOR views add an unconditional arc beside the
  # conditional ones that both corners share. The timer passes it by and
  # warns on the first timing update, which may fall inside read_sdc.
  suppress_message STA 1122
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
}
# COLLARS
# Repair may size around a collar but must not remap it, or a macro input loses its
# one-gate collar. Every one of the 1,000 macro inputs has one.
set collars [get_cells *u_collar*]
if {[llength $collars] != 1000} {
  error "collars: [llength $collars] found, 1000 expected"
}
set_dont_touch $collars

# An SDC line that matches nothing or does nothing stops the stage.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "constraints: $message"
}
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Every stage from the spare cells on checks them before it saves.
proc save_stage {} {
  if {[regexp {^(\d+)_} [file tail $::out_dir] -> number] ? $number >= 6 : [file tail $::out_dir] eq "final"} {
    check_spares
  }
  write_db $::out_dir/$::design_top.odb
  write_def $::out_dir/$::design_top.def
}

# SPARE CELLS
# Each planned spare stands with its planned cell, fixed, and connects to
# nothing but its cluster's tie nets and, at a flop's clock pin, the clock.
# A spare that a later change uses, listed in spare_used, keeps only its cell
# and place. No other instance carries the spare prefix.
proc check_spares {} {
  set expected 0
  foreach place $::spare_places {
    set cluster [lindex $place 0]
    set tie_pattern "${::spare_prefix}${cluster}_*_net"
    foreach row_cells $::spare_rows {
      foreach {slot master_name} $row_cells {
        incr expected
        set name ${::spare_prefix}${cluster}_$slot
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
          error "spare $name is missing"
        }
        if {[[$inst getMaster] getName] ne $master_name} {
          error "spare $name is [[$inst getMaster] getName], planned $master_name"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
          error "spare $name is [$inst getPlacementStatus], not fixed"
        }
        if {$name in $::spare_used} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && !($master_name eq $::tie_low_cell && [string match $tie_pattern [$net getName]])} {
              error "spare $name/$pin drives [$net getName]"
            }
          } elseif {$pin eq $::spare_clock_pin} {
            if {$net eq "NULL" || [string match "${::spare_prefix}*" [$net getName]]} {
              error "spare $name/$pin is not on the clock"
            }
          } elseif {$net eq "NULL" || ![string match $tie_pattern [$net getName]]} {
            error "spare $name/$pin is not held by its cluster's tie cells"
          }
        }
      }
    }
  }
  set found 0
  foreach inst [$::block getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      incr found
    }
  }
  if {$found != $expected} {
    error "$found instances carry the spare prefix, $expected are planned"
  }
}

# MACRO PAIRS
# Pair footprints follow from the core box and the macros' sizes: the log
# pairs in a north and a south row from log_row_west_x to the east edge, the
# index pairs in the north-west and south-west corners. Each footprint is
# {kind index x y width height halo_west halo_south halo_east halo_north},
# core edges getting no halo.
proc pair_footprints {core_box log_width index_width macro_height} {
  global pair_channel pair_halo log_row_west_x log_south_row_lift
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set halo $pair_halo
  set footprints {}

  set index_pair_width [expr {2 * $index_width + $pair_channel}]
  lappend footprints [list index 0 $core_x0 [expr {$core_y1 - $macro_height}] \
    $index_pair_width $macro_height 0 $halo $halo 0]
  lappend footprints [list index 1 $core_x0 $core_y0 \
    $index_pair_width $macro_height 0 0 $halo $halo]

  set log_pair_width [expr {2 * $log_width + $pair_channel}]
  set row_x0 [expr {$core_x0 + $log_row_west_x}]
  set step [expr {($core_x1 - $row_x0 - $log_pair_width) / 3.0}]
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$row_x0 + $k * $step}]
    set east [expr {$k == 3 ? 0 : $halo}]
    lappend footprints [list log $k $x [expr {$core_y1 - $macro_height}] \
      $log_pair_width $macro_height $halo $halo $east 0]
    lappend footprints [list log [expr {$k + 4}] $x [expr {$core_y0 + $log_south_row_lift}] \
      $log_pair_width $macro_height $halo $halo $east $halo]
  }
  return $footprints
}

proc footprint_box {footprint} {
  lassign $footprint kind index x y width height west south east north
  return [list [expr {$x - $west}] [expr {$y - $south}] \
    [expr {$x + $width + $east}] [expr {$y + $height + $north}]]
}

# Area of a union of boxes {x0 y0 x1 y1}, by cutting the plane at every box edge.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip_box {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] \
    [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# ROWS
# Cuts every row that crosses the box {x0 y0 x1 y1} (um) into the pieces
# left and right of it; pieces narrower than min_width are dropped.
proc cut_rows_around {box {min_width 1.0}} {
  global block
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[um [$bounds yMax]] <= $y0 || [um [$bounds yMin]] >= $y1} continue
    if {[um [$bounds xMax]] <= $x0 || [um [$bounds xMin]] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set row_x0 [lindex $origin 0]
    set row_x1 [$bounds xMax]
    set row_y [lindex $origin 1]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set cut_x0 [expr {$row_x0 + int(floor(([dbu $x0] - $row_x0) / double($site_width))) * $site_width}]
    set cut_x1 [expr {$row_x0 + int(ceil(([dbu $x1] - $row_x0) / double($site_width))) * $site_width}]
    set left_sites [expr {($cut_x0 - $row_x0) / $site_width}]
    set right_sites [expr {($row_x1 - $cut_x1) / $site_width}]
    if {$left_sites > 0 && [um [expr {$left_sites * $site_width}]] >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0 && [um [expr {$right_sites * $site_width}]] >= $min_width} {
      odb::dbRow_create $block ${name}_e $site $cut_x1 $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# CLOCK ARRIVALS
# Rising-edge arrival at a pin at one corner, midway between its early and
# late time; empty where no clock arrives.
proc clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {(?:^|\s)r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the sinks by kind: macro, gated (behind a clock gate) or
# free, and whether the register is a port register, the first behind an
# input or the last ahead of an output (clk and scan_en aside).
proc clock_sinks {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set port_registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![catch {$pin instance} cell] && $cell ne "NULL"} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![catch {$pin instance} cell] && $cell ne "NULL"} {
      dict set port_registers [get_full_name $cell] 1
    }
  }

  set sinks {}
  set gated_nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } else {
      set net [[$inst findITerm CLK] getNet]
      set key [$net getName]
      if {![dict exists $gated_nets $key]} {
        dict set gated_nets $key [behind_clock_gate $net]
      }
      set kind [expr {[dict get $gated_nets $key] ? "gated" : "free"}]
    }
    lappend sinks [list $pin $kind [dict exists $port_registers $name]]
  }
  return $sinks
}

proc behind_clock_gate {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Insertion delay and skew at both corners: all registers, free and gated
# ones, port registers, and each macro's lead on the registers' mean.
# Returns {corner {mean M least_lead L}}.
proc write_clock_report {path corners} {
  set sinks [clock_sinks]
  set report [open $path w]
  set summary {}
  foreach corner $corners {
    set groups [dict create registers {} free {} gated {} port {} macro {}]
    set macro_times {}
    foreach sink $sinks {
      lassign $sink pin kind port
      set time [clock_arrival $corner $pin]
      if {$time eq ""} continue
      if {$kind eq "macro"} {
        dict lappend groups macro $time
        lappend macro_times [get_full_name [$pin instance]] $time
        continue
      }
      dict lappend groups registers $time
      dict lappend groups $kind $time
      if {$port} {
        dict lappend groups port $time
      }
    }
    set registers [dict get $groups registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $report "corner $corner (ps, rising edge, midway between early and late)"
    puts $report [format "%-10s %6s %8s %8s %8s %8s %10s" group count mean min max skew "from mean"]
    dict for {group times} $groups {
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $group [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] \
        [expr {max($high - $mean, $mean - $low)}]]
    }
    set least_lead ""
    foreach {name time} $macro_times {
      set lead [expr {$mean - $time}]
      puts $report [format "macro %-45s arrival %7.1f lead %6.1f" $name $time $lead]
      if {$least_lead eq "" || $lead < $least_lead} {
        set least_lead $lead
      }
    }
    puts $report ""
    lappend summary $corner [dict create mean $mean least_lead $least_lead]
  }
  close $report
  return $summary
}

# THRESHOLD SHARE
# SLVT cells over all cells (taps, fill and decap aside); a stage stops above
# the limit.
proc check_threshold_share {path} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr cells
      if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
      }
    }
  }
  set share [expr {double($slvt) / $cells}]
  set report [open $path w]
  puts $report [format "cells %d\nSLVT %d\nSLVT share %.4f\nlimit %.2f" $cells $slvt $share $::slvt_share_limit]
  close $report
  if {$share > $::slvt_share_limit} {
    error [format "SLVT cells are %.1f%% of the cells, over the limit" [expr {100 * $share}]]
  }
}

# TIMING REPORT
# Worst and total slack for setup and hold at each corner, the worst paths
# and the electrical limits.
proc write_timing_report {stem} {
  set report [open $stem.rpt w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {side name} {max setup min hold} {
      puts $report [format "%-5s %-5s wns %8.1f tns %10.1f" $corner $name \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }
  close $report
  report_checks -path_delay max -group_path_count 10 -format end >> $stem.rpt
  report_checks -path_delay min -group_path_count 10 -format end >> $stem.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $stem.paths
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $stem.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical
}

# SCAN CHAIN ENDS
# A chain must not end on the first stage behind an input port, which would
# be a synchronizer's first stage in a design with such inputs.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set cell [$driver getInst]
  set master [$cell getMaster]
  if {[regexp {^BUF} [$master getName]]} {
    set input [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
  }
  return 0
}

# The flops of one chain out of a walk cut into equal pieces, with a first
# stage at its end swapped for the last other flop.
proc chain_members {flops chain} {
  set count [llength $flops]
  set start [expr {$chain * $count / $::scan_chain_count}]
  set end [expr {($chain + 1) * $count / $::scan_chain_count}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [first_stage [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  if {[first_stage [lindex $members end]]} {
    error "chain $chain can only end on a first stage behind an input"
  }
  return $members
}
