set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement

# MACRO CLOCK GATES
# Each macro's clock pin hangs on a clock gate of its own, which opens only in
# the cycles in which the macro is read or written. The gates come off the
# clock net before the tree is built, since the builder would put the macros
# on a tree of their own far ahead of the registers, and each is placed at its
# macro's clock pin. They get their own branch below.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "macro [[$iterm getInst] getName] is clocked straight from $clock_net, not through its clock gate"
  }
}
set macro_pins {}
set gate_macros [dict create]
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set macros {}
  set others 0
  foreach sink [$gated_net getITerms] {
    if {[$sink isOutputSignal]} continue
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend macros $sink
    } else {
      incr others
    }
  }
  if {[llength $macros] == 0} continue
  if {[llength $macros] != 1 || $others} {
    error "clock gate [$gate getName] drives [llength $macros] macro clock pins and $others other pins, one macro pin expected"
  }
  set macro_clock [lindex $macros 0]
  lappend macro_pins $iterm
  dict set gate_macros [$gate getName] [$macro_clock getInst]
  $iterm disconnect
  set pin_box [$macro_clock getBBox]
  lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px0 py0 px1 py1
  set macro_box [[$macro_clock getInst] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set gate_x [expr {$px0 <= [$macro_box xMin] ? $px0 - $gate_width - [dbu 0.5] : $px1 + [dbu 0.5]}]
  $gate setLocation $gate_x [expr {($py0 + $py1) / 2}]
  $gate setPlacementStatus PLACED
}
if {[llength $macro_pins] != 20} {
  error "expected 20 macro clock gates on $clock_net, found [llength $macro_pins]"
}

# The macro behind a macro clock gate's clock pin.
proc gate_macro {iterm} {
  return [dict get $::gate_macros [[$iterm getInst] getName]]
}

proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc add_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK GATE COPIES
# A stream's registers spread over most of the core width, some west of the
# keep-out and some east of it, and the branch behind its one gate then runs
# round the keep-out on routes that placement estimates do not see. Each
# gate's registers are cut into groups no wider than clock_gate_span that
# lie on one side of the keep-out, and every group gets a copy of the gate
# next to it, on the same enable and test enable.
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "keep-out: [llength $blockages] placement blockages found, exactly one expected"
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The side of the keep-out that a register lies on. A group never spans two
# sides, whose branches would run round the keep-out.
proc keepout_side {x y} {
  lassign $::keepout kx0 ky0 kx1 ky1
  if {$x < $kx0} {
    return west
  }
  if {$x > $kx1} {
    return east
  }
  return [expr {$y < $ky0 ? "south" : "north"}]
}

# Split one side's registers at the median of the longer edge of their box
# until each group spans no more than clock_gate_span.
proc split_sinks {sinks} {
  global clock_gate_span clock_gate_min_sinks
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {[llength $sinks] < 2 * $clock_gate_min_sinks} {
    return [list $sinks]
  }
  if {$x1 - $x0 + $y1 - $y0 > $clock_gate_span} {
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set cut [lindex $sorted [expr {[llength $sorted] / 2}] $axis]
  } else {
    return [list $sinks]
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if {[lindex $sink $axis] < $cut} {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  if {[llength $low] < $clock_gate_min_sinks || [llength $high] < $clock_gate_min_sinks} {
    return [list $sinks]
  }
  return [concat [split_sinks $low] [split_sinks $high]]
}

set gate_report [open $out_dir/clock_gates.rpt w]
puts $gate_report "gate\tregisters\tx\ty"
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap sink [$gated_net getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    list $sink [um $x] [um $y]
  }]
  set sides [dict create]
  foreach sink $sinks {
    dict lappend sides [keepout_side [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set groups {}
  dict for {side part} $sides {
    lappend groups {*}[split_sinks $part]
  }
  set number 0
  foreach group $groups {
    lassign [sink_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [add_clock_net "[$gated_net getName]_$number"]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        [lindex $sink 0] connect $copy_net
      }
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    puts $gate_report [format "%s\t%d\t%.1f\t%.1f" [$copy getName] [llength $group] $x $y]
    incr number
  }
}
close $gate_report
detailed_placement

# TREE ROOTS BY SIDE
# The keep-out stands in the middle of the core, so one tree from the port
# reaches the registers beyond it on routes that the builder's estimates do
# not see. The registers west and east of the keep-out's middle get a root
# buffer each, and the builder draws a tree below each.
set side_sinks [dict create]
lassign $keepout kx0 ky0 kx1 ky1
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set side [expr {[um $x] < ($kx0 + $kx1) / 2.0 ? "west" : "east"}]
  dict lappend side_sinks $side [list $iterm [um $x] [um $y]]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [um [$port_box xMin]]
set root_y [expr {[um [[$block getCoreArea] yMin]] + 1.0}]
set port_side [expr {$root_x < ($kx0 + $kx1) / 2.0 ? "west" : "east"}]
set side_root_net [add_clock_net clknet_side_root]
set side_buffers [list [add_clock_buffer clkbuf_side_root $clock_root_buffer $root_x $root_y $clock_net $side_root_net]]
dict for {side sinks} $side_sinks {
  set net [add_clock_net clknet_side_$side]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  # Each side's root stands at the middle of its registers, the far side's
  # south of the keep-out, so that its trunk does not cross it.
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {$side ne $port_side} {
    set y [expr {min($y, $ky0 - 10.0)}]
  }
  lappend side_buffers [add_clock_buffer clkbuf_side_$side $clock_root_buffer $x $y $side_root_net $net]
}

# REGISTER TREE
# The builder balances the branches behind the clock gates against the free
# ones. The gates stay where they were put above, next to their registers:
# left free, the builder draws them towards the root, away from their
# registers.
set clock_gates {}
foreach iterm [concat {*}[lmap side {west east} {[$block findNet clknet_side_$side] getITerms}]] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend clock_gates [$iterm getInst]
    [$iterm getInst] setPlacementStatus FIRM
  }
}
foreach buffer $side_buffers {
  $buffer setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
foreach gate [concat $clock_gates $side_buffers] {
  $gate setPlacementStatus PLACED
}
report_cts -out_file $out_dir/cts.rpt
set register_root clkbuf_side_root

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# MACRO BRANCH
# The macros get a branch of their own from the clock port: a root buffer
# beside the register tree's root, one buffer for each macro row, and one
# buffer for each macro pair at the top of its pin channel, next to the
# clock pins. The pair buffers and the two roots are then set so that the
# macros lead the registers' mean at the fast corner by macro_clock_lead.

proc macro_pair_key {inst} {
  set kind [expr {[[$inst getMaster] getName] eq $::log_master_name ? "log" : "index"}]
  if {![regexp {.*\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in the macro name [$inst getName]"
  }
  return ${kind}_[expr {$bank / 2}]
}

proc register_mean {corner} {
  set times {}
  foreach sink [clock_sinks] {
    lassign $sink pin kind
    if {$kind eq "macro"} continue
    set time [clock_arrival $corner $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pair_lead {pair} {
  global pairs register_mean
  set latest [tcl::mathfunc::max {*}[lmap iterm [dict get $pairs $pair iterms] {
    clock_arrival fast [get_pins [[gate_macro $iterm] getName]/clk]
  }]]
  return [expr {$register_mean - $latest}]
}

# Pairs, their channel tops and their rows
set core [$block getCoreArea]
set core_middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set pair_pins [dict create]
foreach iterm $macro_pins {
  dict lappend pair_pins [macro_pair_key [gate_macro $iterm]] $iterm
}
set pairs [dict create]
dict for {pair iterms} $pair_pins {
  dict set pairs $pair iterms $iterms
}
set rows [dict create north {} south {}]
dict for {pair fields} $pairs {
  set boxes [lsort -real -index 0 [lmap iterm [dict get $fields iterms] {
    set box [[gate_macro $iterm] getBBox]
    list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]
  }]]
  lassign $boxes west east
  set channel_x [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
  set channel_top [expr {[lindex $west 2] - 1.0}]
  dict set pairs $pair channel [list $channel_x $channel_top]
  set row [expr {$channel_top > $core_middle_y ? "north" : "south"}]
  dict lappend rows $row [list $channel_x $pair]
}

# Root, row and pair buffers
set root [[$block findInst $register_root] getLocation]
set macro_root_net [add_clock_net clknet_macro_root]
add_clock_buffer clkbuf_macro_root $clock_root_buffer [um [lindex $root 0]] [um [lindex $root 1]] \
  $clock_net $macro_root_net
dict for {row members} $rows {
  set members [lsort -real -index 0 $members]
  set middle [lindex $members [expr {[llength $members] / 2}] 1]
  lassign [dict get $pairs $middle channel] x y
  set row_net [add_clock_net clknet_macro_$row]
  add_clock_buffer clkbuf_macro_$row $clock_root_buffer [expr {$x - 1.0}] [expr {$y - 3.0}] $macro_root_net $row_net
  foreach member $members {
    set pair [lindex $member 1]
    lassign [dict get $pairs $pair channel] x y
    set pair_net [add_clock_net clknet_macro_$pair]
    foreach iterm [dict get $pairs $pair iterms] {
      $iterm connect $pair_net
    }
    dict set pairs $pair buffer [add_clock_buffer clkbuf_macro_$pair [lindex $macro_clock_buffers 0] [expr {$x - 0.5}] $y \
      $row_net $pair_net]
  }
}

# Lead window
# Each pair buffer takes the size that brings its macros' lead nearest the
# middle of the window. Where a pair is still under the window, a buffer
# goes in front of the register tree's root, and where one is over it, in
# front of the macro branch's root; either moves one side as a whole.
proc size_pair_buffers {} {
  global pairs macro_clock_buffers macro_clock_gates macro_clock_lead
  set target [expr {([lindex $macro_clock_lead 0] + [lindex $macro_clock_lead 1]) / 2.0}]
  dict for {pair fields} $pairs {
    set buffer [dict get $fields buffer]
    set gates [lmap iterm [dict get $fields iterms] {$iterm getInst}]
    set best ""
    foreach gate_size $macro_clock_gates {
      foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $gate_size]
      }
      foreach size $macro_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set miss [expr {abs([pair_lead $pair] - $target)}]
        if {$best eq "" || $miss < [lindex $best 2]} {
          set best [list $gate_size $size $miss]
        }
      }
    }
    foreach gate $gates {
      $gate swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
}

proc delay_root {root_name kind} {
  set input [[$::block findInst $root_name] findITerm A]
  set location [[$input getInst] getLocation]
  set count [llength [lsearch -all [lmap inst [$::block getInsts] {$inst getName}] clkbuf_${kind}_delay_*]]
  set delayed [add_clock_net clknet_${kind}_delay_$count]
  set source [$input getNet]
  $input disconnect
  $input connect $delayed
  add_clock_buffer clkbuf_${kind}_delay_$count $::clock_root_buffer [um [lindex $location 0]] \
    [um [lindex $location 1]] $source $delayed
  return clkbuf_${kind}_delay_$count
}

lassign $macro_clock_lead lead_low lead_high
set macro_root clkbuf_macro_root
set branch_report [open $out_dir/macro_branch.rpt w]
for {set round 0} {$round < 6} {incr round} {
  set register_mean [register_mean fast]
  size_pair_buffers
  set leads {}
  dict for {pair fields} $pairs {
    lappend leads [pair_lead $pair]
    puts $branch_report [format "round %d %-8s %-20s %-18s lead %6.1f" $round $pair \
      [[[dict get $fields buffer] getMaster] getName] [[[[lindex [dict get $fields iterms] 0] getInst] getMaster] getName] \
      [lindex $leads end]]
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  puts $branch_report [format "round %d register mean %.1f lead %.1f to %.1f ps" $round $register_mean $least $most]
  if {$least < $lead_low && $most - $least < $lead_high - $lead_low} {
    set register_root [delay_root $register_root register]
  } elseif {$most > $lead_high && $most - $least < $lead_high - $lead_low} {
    set macro_root [delay_root $macro_root macro]
  } else {
    break
  }
  estimate_parasitics -placement
}
close $branch_report
if {$least < $lead_low || $most > $lead_high} {
  error [format "macro clock lead %.1f to %.1f ps at the fast corner, outside %s" $least $most $macro_clock_lead]
}

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched in place order before the tree existed, so
# neighbours in a chain often hang on different gates and leaves, and each
# such shift path needs hold buffers at FF for the clock spread between
# them. The flops are now walked leaf by leaf: the leaves in columns of
# scan_leaf_column_width by their centre, up one column and down the next,
# and the flops of a leaf nearest first. Only the hops from one leaf to the
# next then see a clock spread.
proc chain_start {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan_in\[$chain\] reaches [llength $loads] pins"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    set cell [$load getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      error "scan_in\[$chain\] reaches [$cell getName], neither a buffer nor a scan flop"
    }
    set net [[$cell findITerm Y] getNet]
  }
}

# The end is the scan output port, or the input of the first buffer or
# inverter on a way to it that serves the port alone. A repeater whose
# output also feeds logic stays where it is.
proc chain_end {chain} {
  set term [$::block findBTerm "scan_out\[$chain\]"]
  set net [$term getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $term
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$cell getName], neither a buffer nor a scan flop"
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} {
      return $term
    }
    set term [$cell findITerm A]
    set net [$term getNet]
  }
}

set chain_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_ends [list [chain_start $chain] [chain_end $chain]]
}

set scan_master_names [dict values [dict create {*}$scan_swap]]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_master_names || [string match "${spare_prefix}*" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst [um $x] [um $y]]
}
set walk {}
dict for {leaf members} $leaves {
  lassign [sink_box $members] x0 y0 x1 y1
  set column [expr {int(($x0 + $x1) / 2.0 / $scan_leaf_column_width)}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  lappend walk [list $column [expr {$column % 2 ? -$middle_y : $middle_y}] $leaf]
}
set walk [lsort -integer -index 0 [lsort -real -index 1 $walk]]

set flops {}
set here {0.0 0.0}
foreach step $walk {
  set members [dict get $leaves [lindex $step 2]]
  while {[llength $members]} {
    set nearest 0
    set best ""
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - [lindex $here 0]) + abs([lindex $member 2] - [lindex $here 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set member [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
    lappend flops [lindex $member 0]
    set here [lrange $member 1 2]
  }
}

set report [open $out_dir/chains.rpt w]
puts $report "chain\tlength\tfirst\tlast"
set hop_report [open $out_dir/leaf_hops.rpt w]
puts $hop_report "chain\tleaf_hops"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [chain_members $flops $chain]
  lassign [lindex $chain_ends $chain] previous end_term
  set leaf_hops 0
  set previous_leaf ""
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops
    }
    set previous_leaf $leaf
  }
  $end_term disconnect
  $end_term connect $previous
  puts $report "$chain\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  puts $hop_report "$chain\t$leaf_hops"
}
close $report
close $hop_report

# LEGALIZATION AND REPORT
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary [write_clock_report $out_dir/clock.rpt {slow fast}]
set least_lead [dict get $summary fast least_lead]
if {$least_lead < [lindex $macro_clock_lead 0] - 10.0} {
  error [format "macro clock lead at the fast corner is %.1f ps after legalization" $least_lead]
}
report_worst_slack -max > $out_dir/slack.rpt
report_worst_slack -min >> $out_dir/slack.rpt
report_tns >> $out_dir/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# The spare flops, free while the tree was built, are now held as the other
# spares are.
set_dont_touch [get_cells "${spare_prefix}*"]

save_stage
