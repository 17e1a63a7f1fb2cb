source $::env(FLOW_SETTINGS)
source [file join [file dirname $::env(FLOW_SETTINGS)] port_slacks.tcl]

# LIBRARIES AND DESIGN OF ONE CORNER
# Either the final netlist with its parasitics, or the block's timing model
# inside a wrapper that has the same ports.
set corner $::env(CHECK_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(CHECK_MODEL)]} {
  # Case analysis on a model pin reaches no gate inside the model, which the
  # timer notes for every such pin.
  suppress_message STA 3793
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design_top}_wrapper
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design_top
  read_spef $::env(CHECK_SPEF)
}

# CONSTRAINTS
# Every message of the timer from here on is a finding, so each is printed
# behind a marker for the caller.
set clock_tree_built 1
puts "BEGIN SDC $::env(CHECK_SDC)"
tee -variable messages [list read_sdc $::env(CHECK_SDC)]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    puts "FINDING $line"
  }
}
tee -variable setup_report [list check_setup -verbose]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    puts "FINDING $line"
  }
}

# SLACKS
puts [format "SLACK setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
dict for {port row} [port_slacks] {
  puts "PORT $port [lmap slack $row {expr {$slack eq "none" ? $slack : [format %.3f $slack]}}]"
}
puts "END SDC"
