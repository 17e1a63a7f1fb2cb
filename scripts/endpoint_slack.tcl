# Setup slack at SS of every register data input and macro input of a
# routed layout, counted against a list of thresholds.
source $::env(FLOW_SETTINGS)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set total 0
set counts [dict create]
foreach threshold $::env(THRESHOLDS) {
  dict set counts $threshold 0
}
# Register data inputs and macro inputs other than the clock.
set endpoints [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
foreach macro $macro_libs {
  set name [file rootname [file tail $macro]]
  set endpoints [concat $endpoints [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $name"] \
    -filter "direction == input && lib_pin_name != clk"]]
}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  incr total
  foreach threshold $::env(THRESHOLDS) {
    if {$slack >= $threshold} {
      dict incr counts $threshold
    }
  }
}
if {$total == 0} {
  error "no timed data input"
}
set table [open $::env(OUT) w]
puts $table "slack_ps\tendpoints\tshare_pct"
dict for {threshold count} $counts {
  puts $table [format "%g\t%d\t%.1f" $threshold $count [expr {100.0 * $count / $total}]]
}
puts $table [format "all\t%d\t100.0" $total]
close $table
