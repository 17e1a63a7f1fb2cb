# Worst setup and hold slack of the paths from each input and to each output,
# as a dict of port name to {setup hold}; a port with no path gets "none".
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      lappend row [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    dict set slacks $name $row
  }
  return $slacks
}
