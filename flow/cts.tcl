set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros come off the clock net before the tree is built, since the
# builder would put them on a tree of their own far ahead of the registers.
# They get their own branch below.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
if {[llength $macro_pins] != 20} {
  error "expected 20 macro clock pins on $clock_net, found [llength $macro_pins]"
}

# REGISTER TREE
# The builder balances the branches behind the stream and filter clock
# gates against the free ones. The gates stay where placement put them,
# next to their registers: left free, the builder draws them towards the
# root, and the stream gates then sit east of the keep-out with their
# registers west of it, behind a detour that the estimates do not see.
set clock_gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend clock_gates [$iterm getInst]
    [$iterm getInst] setPlacementStatus FIRM
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
foreach gate $clock_gates {
  $gate setPlacementStatus PLACED
}
report_cts -out_file $out_dir/cts.rpt
set register_root [[[lindex [$clock_net getITerms] 0] getInst] getName]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# MACRO BRANCH
# The macros get a branch of their own from the clock port: a root buffer
# beside the register tree's root, one buffer for each macro row, and one
# buffer for each macro pair at the top of its pin channel, next to the
# clock pins. The pair buffers and the two roots are then set so that the
# macros lead the registers' mean at the fast corner by macro_clock_lead.
proc add_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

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
    clock_arrival fast [get_pins [[$iterm getInst] getName]/clk]
  }]]
  return [expr {$register_mean - $latest}]
}

# Pairs, their channel tops and their rows
set core [$block getCoreArea]
set core_middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set pair_pins [dict create]
foreach iterm $macro_pins {
  dict lappend pair_pins [macro_pair_key [$iterm getInst]] $iterm
}
set pairs [dict create]
dict for {pair iterms} $pair_pins {
  dict set pairs $pair iterms $iterms
}
set rows [dict create north {} south {}]
dict for {pair fields} $pairs {
  set boxes [lsort -real -index 0 [lmap iterm [dict get $fields iterms] {
    set box [[$iterm getInst] getBBox]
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
  global pairs macro_clock_buffers macro_clock_lead
  set target [expr {([lindex $macro_clock_lead 0] + [lindex $macro_clock_lead 1]) / 2.0}]
  dict for {pair fields} $pairs {
    set buffer [dict get $fields buffer]
    set best ""
    foreach size $macro_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss [expr {abs([pair_lead $pair] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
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
    puts $branch_report [format "round %d %-8s %-20s lead %6.1f" $round $pair \
      [[[dict get $fields buffer] getMaster] getName] [lindex $leads end]]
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

save_stage
