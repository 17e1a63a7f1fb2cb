source $::env(FLOW_SETTINGS)

proc finish {verdict message} {
  puts "$verdict  port register clock skew: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc corner_arrival {corner pin} {
  tee -quiet -variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

if {[catch {
  foreach name {CHECK_DEF CHECK_SDC CHECK_REPORT CHECK_SKEW_SHARE CHECK_TEST_PORTS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  foreach path [list $::env(CHECK_DEF) $::env(CHECK_SDC)] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }

  # LIBRARIES
  # The fast corner takes the fast twin of every slow cell library. The
  # macros have a typical view only, which serves both corners.
  define_corners ss ff
  foreach lib $slow_libs {
    set fast_lib [string map {_SS_ _FF_} $lib]
    if {$fast_lib eq $lib || ![file isfile $fast_lib]} {
      error "no fast library beside $lib"
    }
    read_liberty -corner ss $lib
    read_liberty -corner ff $fast_lib
  }
  foreach lib $macro_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }

  # LAYOUT AND CONSTRAINTS
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # PARASITICS
  # Extracted parasitics where both corners have them, else estimates from
  # the placement.
  set spef_ss [expr {[info exists ::env(CHECK_SPEF_SS)] ? $::env(CHECK_SPEF_SS) : ""}]
  set spef_ff [expr {[info exists ::env(CHECK_SPEF_FF)] ? $::env(CHECK_SPEF_FF) : ""}]
  if {$spef_ss ne "" || $spef_ff ne ""} {
    foreach {corner path} [list ss $spef_ss ff $spef_ff] {
      if {![file isfile $path]} {
        error "no parasitics for $corner ($path)"
      }
      read_spef -corner $corner $path
    }
    set parasitics "extracted"
  } else {
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }

  # PORT REGISTERS
  # A port register captures an input port or drives an output port. Clock
  # and test ports are left out.
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks, the check handles one"
  }
  set clock_ports [get_full_name [get_property $clocks sources]]
  set period [get_property $clocks period]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set registers [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set base [lindex [split $name {[}] 0]
    if {$name in $clock_ports || $base in $::env(CHECK_TEST_PORTS)} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $instance]} {
        dict lappend registers $instance $name
      }
    }
  }
  if {[dict size $registers] == 0} {
    error "no port register found"
  }

  # CLOCK ARRIVALS
  # A register whose clock pin sits on the clock port's own net has no tree
  # in front of it, and its arrival says nothing about the tree.
  set untreed {}
  set report [open $::env(CHECK_REPORT) w]
  puts $report "register\tports\tss_early\tss_late\tff_early\tff_late"
  set late [dict create ss {} ff {}]
  foreach instance [lsort [dict keys $registers]] {
    set pin [dict get $clock_pins $instance]
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend untreed $instance
    }
    set row [list $instance [join [lsort -unique [dict get $registers $instance]] ","]]
    foreach corner {ss ff} {
      lassign [corner_arrival $corner $pin] early_arrival late_arrival
      dict lappend late $corner $late_arrival
      lappend row [format %.1f $early_arrival] [format %.1f $late_arrival]
    }
    puts $report [join $row "\t"]
  }

  # FIGURES
  set limit [expr {$::env(CHECK_SKEW_SHARE) * $period}]
  set figures {}
  set worst_spread 0.0
  foreach corner {ss ff} {
    set values [dict get $late $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {$high - $low}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    lappend figures [format "%s insertion delay %.1f ps mean (%.1f to %.1f), spread %.1f ps" \
      [string toupper $corner] $mean $low $high $spread]
    puts $report [format "# %s mean %.1f min %.1f max %.1f spread %.1f" $corner $mean $low $high $spread]
  }
  close $report
  set summary "[dict size $registers] port registers, [join $figures {; }] (limit [format %.1f $limit] ps, $parasitics)"
} message]} {
  finish FAIL $message
}

if {[llength $untreed] > 0} {
  finish FAIL "no clock tree: [llength $untreed] port registers hang on the clock port's net, such as [lindex $untreed 0]; $summary"
}
if {$worst_spread > $limit} {
  finish FAIL $summary
}
finish PASS $summary
