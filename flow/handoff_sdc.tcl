source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set_thread_count $thread_count

# LAYOUT AT ONE CORNER
set corner $::env(HANDOFF_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF ONE MODE
# Read as sign-off reads them, behind the built tree. Every collection is
# expanded when they are written back.
set clock_tree_built 1
tee -variable messages [list read_sdc $::env(HANDOFF_MODE_SDC)]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages message]} {
  error "constraints: $message"
}
set flat [port_slacks]
write_sdc -digits 4 $::env(HANDOFF_RAW_SDC).pins

# PORT DELAYS AT THE REFERENCE REGISTER
# The budgets count from the clock pin of the register nearest the mean
# arrival. An input's late value takes that pin's late arrival and its early
# value the early one, and an output the reverse, as the capture side of a
# check.
set delays {}
set pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set raw [open $::env(HANDOFF_RAW_SDC).pins]
foreach line [split [read $raw] "\n"] {
  if {[regexp $pattern $line -> direction value delay reference port]} {
    lappend delays [list $direction $delay $value $port]
    dict set references $reference 1
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unread port delay: $line"
  }
}
close $raw
if {[dict size $references] != 1} {
  error "[dict size $references] reference pins, one expected"
}
set reference [lindex [dict keys $references] 0]
tee -variable text [list report_arrival -digits 4 [get_pins $reference]]
if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
  error "no rising arrival at $reference"
}
set shift [dict create input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]]

proc set_port_delays {delays shift adjust} {
  foreach entry $delays {
    lassign $entry direction delay value port
    set_${direction}_delay -clock clk -$delay \
      [expr {$value + [dict get $shift $direction,$delay] + [dict get $adjust $port,$delay]}] [get_ports $port]
  }
}

# Each port starts with no adjustment.
set adjust {}
foreach entry $delays {
  lassign $entry direction delay value port
  dict set adjust $port,$delay 0.0
}
foreach direction {input output} {
  set ports [lsort -unique [lmap entry $delays {expr {[lindex $entry 0] eq $direction ? [lindex $entry 3] : [continue]}}]]
  unset_${direction}_delay -clock clk [get_ports $ports]
}
set_port_delays $delays $shift $adjust

# CLOCK RECONVERGENCE
# A path from a port register shares the upper tree with the reference
# register, and the timer credits the common part back to the flat check. As
# values the delays lose that credit, so each port's own is added back: the
# difference between its flat slack and its slack on the plain values.
set plain [port_slacks]
set credit 0.0
foreach entry $delays {
  lassign $entry direction delay value port
  set index [expr {$delay eq "max" ? 0 : 1}]
  set before [lindex [dict get $flat $port] $index]
  set after [lindex [dict get $plain $port] $index]
  if {$before eq "none" || $after eq "none"} {
    continue
  }
  set difference [expr {$before - $after}]
  if {abs($difference) < 0.01} {
    continue
  }
  dict set adjust $port,$delay [expr {$delay eq "max" ? -$difference : $difference}]
  set credit [expr {max($credit, abs($difference))}]
}
set_port_delays $delays $shift $adjust
set valued [port_slacks]
dict for {port row} $flat {
  foreach before $row after [dict get $valued $port] delay {max min} {
    if {$before ne $after && ($before eq "none" || $after eq "none" || abs($before - $after) > 0.05)} {
      error "port $port $delay: flat slack $before ps, $after ps on the values"
    }
  }
}
write_sdc -digits 4 $::env(HANDOFF_RAW_SDC)

# FIGURES FOR THE WRITER AND THE MODEL
set out [open $::env(HANDOFF_RAW_SDC).figures w]
puts $out [format "reference %s early %.1f late %.1f credit %.1f" $reference $early $late $credit]
dict for {port row} $flat {
  puts $out "port $port $row"
}
close $out
