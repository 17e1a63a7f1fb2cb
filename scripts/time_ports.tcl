source $::env(FLOW_SETTINGS)

# LIBRARIES, NETLIST AND PARASITICS OF THE SDC'S CORNER
set corner $::env(CHECK_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_top
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# Every message of the timer from here on is a finding, so each is printed
# behind a marker for the caller.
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
puts [format "SLACK setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
puts "END SDC"
