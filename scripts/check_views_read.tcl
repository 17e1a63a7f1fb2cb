source $::env(FLOW_SETTINGS)

# The abstract and the models as a top would read them, each model at its own
# corner; every warning or error is a finding for the caller.
define_corners ss ff
read_lef $tech_lef
puts "BEGIN VIEWS"
set messages ""
foreach command [list [list read_lef $::env(CHECK_LEF)] [list read_liberty -corner ss $::env(CHECK_LIB_SS)] \
  [list read_liberty -corner ff $::env(CHECK_LIB_FF)]] {
  tee -variable text $command
  append messages $text "\n"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    puts "FINDING $line"
  }
}
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  puts "FINDING the abstract holds no $design_top"
} else {
  puts "MASTER [llength [$master getMTerms]] pins"
}
puts "END VIEWS"
