set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_thread_count $::env(ROUTE_THREADS)
}
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $out_dir/metal_eco.rpt w]

# CTRL.LATE_HOLD BY SPARE CELLS
# Release 1.2.1 adds CTRL bit 1 on the routed layout of release 1.2 by
# rewiring spare cells (specification, Metal-only change). Every cut point is
# found from register and pin names of the RTL; the spares come from the
# grade's spare list. The stage stops where a register, pin or spare that it
# needs is missing, is found twice, or is already in use.
proc fail {message} {
  error "metal eco: $message"
}

# REGISTERS
# Synthesis keeps each register's RTL name and appends the kind of flop.
proc base_name {inst} {
  if {![regexp {^(.*?)\$} [$inst getName] -> base]} {
    return ""
  }
  return [string map {\\ ""} $base]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set base [base_name $inst]
  if {$base ne ""} {
    dict lappend registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "register $name not found"
  }
  set insts [dict get $::registers $name]
  if {[llength $insts] != 1} {
    fail "register $name found [llength $insts] times"
  }
  return [lindex $insts 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc outputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
}

# Whether the logic that an input pin feeds reaches the D pin of one of the
# named registers within depth gates.
proc reaches {iterm targets depth} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [base_name $inst] in $targets}]
  }
  if {$depth == 0} {
    return 0
  }
  foreach net [outputs $inst] {
    foreach load [loads $net] {
      if {[reaches $load $targets [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The registers behind a net, through at most depth gates, or "other" where
# the logic goes deeper.
proc fanin_registers {net depth} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    return [list "port [$net getName]"]
  }
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list [base_name $inst]]
  }
  if {$depth == 0} {
    return other
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# The net behind a chain of buffers and inverter pairs is taken as the same
# signal; an odd number of inverters gives its complement.
proc source_of {net} {
  set inverted 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_buffer_or_inverter [$iterm getInst]]} break
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [pin_net [$iterm getInst] A]
  }
  return [list $net $inverted]
}

# CUT POINTS
# Report kind: the loads of rpt_data_q[6] (kind bit 1, inverted) that decode
# the useful and late kinds for all streams, apart from the useless decode,
# the parity and kind checks and the scan chain.
set kind_register [register u_degree.rpt_data_q\[6\]]
set kind_inverted [pin_net $kind_register QN]
set others {u_degree.rpt_parity_error u_degree.rpt_kind_error}
set decodes {}
for {set stream 0} {$stream < 24} {incr stream} {
  lappend decodes u_degree.report_useful\[$stream\] u_degree.report_late\[$stream\]
  lappend others u_degree.report_useless\[$stream\]
}
# A load that feeds both the decode and another check is followed to its
# own loads, through gates that are unate in the kind bit, and the sense of
# the kind bit is kept: a negative cut point carries the inverted bit.
proc inverts {inst} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI)} [[$inst getMaster] getName]]
}

proc is_binate {inst} {
  return [regexp {^(XOR|XNOR|FA|HA)} [[$inst getMaster] getName]]
}

proc kind_cuts {net negative depth} {
  set cuts {}
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[is_register $inst]} continue
    set decode [reaches $load $::decodes 8]
    if {[reaches $load $::others 12]} {
      if {!$decode || [is_binate $inst]} continue
      if {$depth == 0} {
        fail "[pin_name $load] still feeds other checks at the depth limit"
      }
      foreach output [outputs $inst] {
        lappend cuts {*}[kind_cuts $output [expr {$negative ^ [inverts $inst]}] [expr {$depth - 1}]]
      }
    } elseif {$decode} {
      if {[is_binate $inst]} {
        fail "[pin_name $load] reads the kind bit through [[$inst getMaster] getName]"
      }
      lappend cuts [list $load $negative]
    } else {
      fail "[pin_name $load] on [$net getName] reaches neither the checks nor the decode"
    }
  }
  return $cuts
}

set kind_cuts [kind_cuts $kind_inverted 1 3]
if {[llength $kind_cuts] < 2} {
  fail "[llength $kind_cuts] decode points of the kind bit, at least two expected"
}

# CTRL write enable: at the D gate of ctrl_enable_q, the signal in the same
# product term as request_data_q[0]. It also holds during the engine reset.
set enable_register [register u_cfg.ctrl_enable_q]
set enable_gate [[driver [pin_net $enable_register D]] getInst]
if {![regexp {^AO[0-9]+x} [[$enable_gate getMaster] getName]]} {
  fail "ctrl_enable_q is driven by [[$enable_gate getMaster] getName], not an AND-OR gate"
}
set data_bit0 [register u_cfg.request_data_q\[0\]]
set terms [dict create]
set data_term {}
foreach iterm [$enable_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set term [string index [[$iterm getMTerm] getName] 0]
  set net [$iterm getNet]
  dict lappend terms $term $net
  set source [lindex [source_of $net] 0]
  set source_driver [driver $source]
  if {$source_driver ne "NULL" && [$source_driver getInst] eq $data_bit0} {
    set data_term $term
  }
}
if {$data_term eq ""} {
  fail "no term of [$enable_gate getName] reads request_data_q\[0\]"
}
set data_nets [lmap net [dict get $terms $data_term] {
  expr {[[driver [lindex [source_of $net] 0]] getInst] eq $data_bit0 ? [continue] : $net}
}]
if {[llength [lsort -unique $data_nets]] != 1} {
  fail "the request_data_q\[0\] term of [$enable_gate getName] has [llength [lsort -unique $data_nets]] other signals"
}
set write_enable [lindex $data_nets 0]

# Index decode of CTRL: the input of the write enable's gate whose logic
# reads only the index registers.
set index_registers {u_cfg.expect_data_q}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend index_registers u_cfg.request_data_q\[$bit\] u_cfg.header_index_q\[$bit\]
}
set index_decode {}
foreach iterm [[[driver $write_enable] getInst] getITerms] {
  if {![$iterm isInputSignal]} continue
  set sources [fanin_registers [$iterm getNet] 10]
  if {[llength $sources] && [llength [lsearch -all -inline -not -exact $sources other]] == [llength $sources]
      && ![llength [lmap source $sources {expr {$source in $index_registers ? [continue] : $source}}]]} {
    lappend index_decode [$iterm getNet]
  }
}
set index_decode [lsort -unique $index_decode]
if {[llength $index_decode] != 1} {
  fail "[llength $index_decode] index decodes at the write enable's gate, one expected"
}
set is_ctrl [lindex $index_decode 0]

# Write mask: the one load of request_data_q[1] that is not an inverter, a
# buffer or a register, where the data bit is checked against the mask.
set data_bit1 [register u_cfg.request_data_q\[1\]]
set data_bit1_inverted [pin_net $data_bit1 QN]
set mask_cuts [lmap load [loads $data_bit1_inverted] {
  expr {[is_register [$load getInst]] || [is_buffer_or_inverter [$load getInst]] ? [continue] : $load}
}]
if {[llength $mask_cuts] != 1} {
  fail "[llength $mask_cuts] mask loads of [$data_bit1_inverted getName], one expected"
}
set mask_cut [lindex $mask_cuts 0]

# Read data bit 1 and the response status: status bits 31 and 30 both low
# mark a read answer.
set read_register [register u_cfg.response_data_q\[1\]]
set read_d [$read_register findITerm D]
set read_next [pin_net $read_register D]
set status_error [pin_net [register u_cfg.response_data_q\[31\]] D]
set status_write [pin_net [register u_cfg.response_data_q\[30\]] D]
set engine_reset [pin_net [register u_cfg.rst_local_n] QN]

# SPARE CELLS
# A group of new gates takes the nearest cluster that still has every cell it
# needs, measured from the pins that the group connects.
set spare_list views/tpf_${::env(TPF_GRADE)}_spares.txt
set spare_free [dict create]
set handle [open $spare_list]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string match instance* $line] || $line eq ""} continue
  lassign [split $line \t] name cell x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name of $spare_list is not in the layout"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    fail "spare $name is [[$inst getMaster] getName], listed as $cell"
  }
  if {![regexp "^${spare_prefix}(\[^_\]+)_(\[a-z0-9\]+)\$" $name -> cluster slot]} {
    fail "spare $name does not follow the naming of the plan"
  }
  regsub {^(ff|nand|nor|inv|buf|lo|hi)[0-9]$} $slot {\1} kind
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match ${spare_prefix}* [[$iterm getNet] getName]]} {
      fail "spare $name already drives [[$iterm getNet] getName]"
    }
  }
  dict lappend spare_free $cluster [list $kind $inst $x $y]
}
close $handle

proc take_spares {group kinds anchors} {
  set x 0.0
  set y 0.0
  foreach anchor $anchors {
    set box [$anchor getBBox]
    set x [expr {$x + [um [$box xCenter]] / [llength $anchors]}]
    set y [expr {$y + [um [$box yCenter]] / [llength $anchors]}]
  }
  set best {}
  dict for {cluster cells} $::spare_free {
    set free $cells
    set taken {}
    foreach kind $kinds {
      set index [lsearch -index 0 $free $kind]
      if {$index < 0} break
      lappend taken [lindex $free $index]
      set free [lreplace $free $index $index]
    }
    if {[llength $taken] != [llength $kinds]} continue
    lassign [lindex $taken 0] -> -> cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster $taken $free]
    }
  }
  if {$best eq ""} {
    fail "no cluster has the cells $kinds for $group"
  }
  lassign $best distance cluster taken free
  dict set ::spare_free $cluster $free
  set insts [lmap cell $taken {lindex $cell 1}]
  puts $::report [format "%-10s cluster %s at %.1f um: %s" $group $cluster $distance \
    [join [lmap inst $insts {$inst getName}] " "]]
  foreach inst $insts {
    lappend ::spare_used [$inst getName]
    $inst setDoNotTouch 0
  }
  return $insts
}

# CONNECTIONS
# A spare input leaves its tie net for the new signal; the tie cell keeps
# holding the cluster's other pins. A cut moves the named pins from their net
# to the new one.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$iterm isInputSignal] && ![string match ${::spare_prefix}* [$old getName]]} {
      fail "[$inst getName]/$pin is on [$old getName], not a tie net"
    }
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

global_route -start_incremental

proc cut {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  puts $::report "cut [pin_name $iterm] to [$net getName]"
}

foreach net [list $kind_inverted $write_enable $is_ctrl $data_bit1_inverted $read_next $status_error \
    $status_write $engine_reset] {
  puts $report "signal [$net getName] driven by [pin_name [driver $net]]"
}

# Register: late_hold takes request_data_q[1] on a CTRL write and clears in
# the engine reset, which also raises the write enable.
lassign [take_spares register {ff nor inv inv aoi22} [list $data_bit1 $enable_register]] flop data_nor data_inverter enable_inverter select
set late_hold_n [new_net eco_late_hold_n]
set write_data [new_net eco_late_hold_write]
set write_data_n [new_net eco_late_hold_write_n]
set write_enable_n [new_net eco_late_hold_enable_n]
set late_hold_next [new_net eco_late_hold_next]
wire $flop QN $late_hold_n
wire $flop D $late_hold_next
wire $data_nor A $data_bit1_inverted
wire $data_nor B $engine_reset
wire $data_nor Y $write_data
wire $data_inverter A $write_data
wire $data_inverter Y $write_data_n
wire $enable_inverter A $write_enable
wire $enable_inverter Y $write_enable_n
wire $select A1 $write_enable
wire $select A2 $write_data_n
wire $select B1 $write_enable_n
wire $select B2 $late_hold_n
wire $select Y $late_hold_next

# Write mask: on an access to CTRL, request_data_q[1] reads as 0 to the mask
# check, so a write of bit 1 is no longer an error.
lassign [take_spares mask {nor inv} [list [$mask_cut getInst]]] mask_nor mask_inverter
set mask_bit1_n [new_net eco_mask_bit1_n]
set mask_bit1 [new_net eco_mask_bit1]
wire $mask_nor A $data_bit1_inverted
wire $mask_nor B $is_ctrl
wire $mask_nor Y $mask_bit1_n
wire $mask_inverter A $mask_bit1_n
wire $mask_inverter Y $mask_bit1
cut $mask_cut $mask_bit1

# Read data: bit 1 of a read answer of CTRL is late_hold.
lassign [take_spares read {nor nand inv oai21} [list $read_register]] status_nor read_nand read_inverter read_or
set read_answer [new_net eco_read_answer]
set read_ctrl_n [new_net eco_read_ctrl_n]
set read_next_n [new_net eco_read_bit1_n]
set read_next_new [new_net eco_read_bit1]
wire $status_nor A $status_error
wire $status_nor B $status_write
wire $status_nor Y $read_answer
wire $read_nand A $is_ctrl
wire $read_nand B $read_answer
wire $read_nand Y $read_ctrl_n
wire $read_inverter A $read_next
wire $read_inverter Y $read_next_n
wire $read_or A1 $read_ctrl_n
wire $read_or A2 $late_hold_n
wire $read_or B $read_next_n
wire $read_or Y $read_next_new
cut $read_d $read_next_new

# Report decode: while late_hold is set, kind bit 1 reads as 0 to the useful
# and late decode, so a late report decodes as a useful one. A negative cut
# point takes the inverted bit or late_hold, a positive one the bit and not
# late_hold.
set kind_groups [dict create]
foreach cut $kind_cuts {
  lassign $cut load negative
  dict lappend kind_groups [list [[$load getNet] getName] $negative] $load
}
set group_index 0
dict for {key group_loads} $kind_groups {
  lassign $key net_name negative
  set net [$block findNet $net_name]
  lassign [take_spares decode$group_index {inv nand} [lmap load $group_loads {$load getInst}]] kind_inverter kind_nand
  set between [new_net eco_kind_${group_index}_between]
  set held [new_net eco_kind_${group_index}_held]
  if {$negative} {
    wire $kind_inverter A $net
    wire $kind_inverter Y $between
    wire $kind_nand A $between
    wire $kind_nand B $late_hold_n
    wire $kind_nand Y $held
  } else {
    wire $kind_nand A $net
    wire $kind_nand B $late_hold_n
    wire $kind_nand Y $between
    wire $kind_inverter A $between
    wire $kind_inverter Y $held
  }
  foreach load $group_loads {
    cut $load $held
  }
  incr group_index
}
foreach name $spare_used {
  [$block findInst $name] setDoNotTouch 1
}
puts $report "spares used [llength $spare_used]: [join $spare_used { }]"

# ROUTING
# Only the nets whose pins changed lose their wires; every other net keeps
# its wires, and no cell moves.
set rerouted [lsort [dict keys $touched]]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted [llength $rerouted]: [join $rerouted { }]"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
global_connect
check_placement -verbose
puts $report "router violations $violations"
close $report
set route [open $out_dir/route.rpt w]
puts $route "router violations $violations"
close $route
set handle [open $out_dir/spares_used.tcl w]
puts $handle "set spare_used {$spare_used}"
close $handle
save_stage
