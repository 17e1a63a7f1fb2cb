source [file join [file dirname [info script]] common.tcl]

# Bits of a port or bus in ascending order, found by query.
proc port_bits {name} {
  global block
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads the pins evenly along one edge between two coordinates (um), in
# the order given, each on the nearest track of its layer.
proc place_edge_pins {names edge layer from to} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $name]
  }
  set step [expr {($to - $from) / double([llength $pins] - 1)}]
  set die [$::block getDieArea]
  set position $from
  foreach pin $pins {
    if {$edge eq "west"} {
      set location [list [um [$die xMin]] $position]
    } else {
      set location [list $position [um [$die yMin]]]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return [llength $pins]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set index_master [[ord::get_db] findMaster $index_master_name]
set index_pair_width [expr {2 * [um [$index_master getWidth]] + $pair_channel}]
set macro_height [um [$index_master getHeight]]

# WEST EDGE
# Triggers and reports face the tag pipeline, between the two index pairs
# where the record unit sits; they run from north to south.
set west_from [expr {$core_y1 - $macro_height - $pair_halo - 2.0}]
set west_to [expr {$core_y0 + $macro_height + $pair_halo + 2.0}]
set west_names {trig_valid trig_ready trig_data rpt_valid rpt_data}
place_edge_pins $west_names west $west_pin_layer $west_from $west_to

# SOUTH EDGE
# Resets and configuration first, by the configuration decoder and the BIST
# controller, then the clock, the request link beside the filter and output
# registers, and the scan ports at the east end.
set south_from [expr {$core_x0 + $index_pair_width + $pair_halo + 2.0}]
set south_to [expr {$core_x1 - 2.0}]
set south_names {rst_n cfg_rst_n pf_rst_n cfg_req_valid cfg_req_ready cfg_req_data cfg_rsp_valid
  cfg_rsp_data clk pf_credit pf_valid pf_data scan_en}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend south_names scan_in\[$chain\] scan_out\[$chain\]
}
place_edge_pins $south_names south $south_pin_layer $south_from $south_to

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage
