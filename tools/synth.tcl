source $::env(FLOW_SETTINGS)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# LIBRARIES
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_dont_use $dont_use_cells

# SOURCES
proc read_file_list {path} {
  set root [file dirname [file dirname [file normalize $path]]]
  set files {}
  set includes {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
      if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
        lappend includes [file join $root [string trimright $dir +]]
      } elseif {[regexp {^-I(.+)$} $word -> dir]} {
        lappend includes [file join $root $dir]
      } else {
        lappend files [file join $root $word]
      }
    }
  }
  close $handle
  return [list $files $includes]
}
lassign [read_file_list $::env(RTL_FILES)] rtl_files rtl_includes
set read_options [list -top $design_top]
foreach dir $rtl_includes {
  lappend read_options -include $dir
}
if {[info exists ::env(STREAM_COUNT)] && $::env(STREAM_COUNT) ne ""} {
  lappend read_options -parameter STREAM_COUNT=$::env(STREAM_COUNT)
}
read_rtl {*}$read_options {*}$rtl_files

# REGISTERS AND HIERARCHY
# Registers keep their names and equal copies stay, so that the sign-off
# register match can follow them and the per-pair BIST registers survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)} {
  set_keep_hierarchy -all
}

# CONSTRAINTS
# The constraints take the clock period from the speed grade in TPF_GRADE.
# gatesyn only warns on an SDC line that fails, and without the grade it
# went on with no clock at all, so the grade and the clock are checked here.
if {![info exists ::env(TPF_GRADE)]} {
  error "TPF_GRADE is not set, so the constraints give no clock period"
}
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} {
  error "the constraints created no clock clk at grade $::env(TPF_GRADE)"
}
puts "grade $::env(TPF_GRADE): clock clk with a period of [get_property $clocks period] ps"
# SLVT twins count as 30% larger, which keeps them to the late paths and the
# share of SLVT cells well under the limit.
set_layout_estimate -figures {leak_price 0.3}

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$design_top.v
write_register_record $out_dir/registers.tsv

# THRESHOLD SHARE
set counts [dict create R 0 SL 0 L 0]
set handle [open $out_dir/$design_top.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+\S+_ASAP7_75t_(R|SL|L)\s} $line -> vt]} {
    dict incr counts $vt
  }
}
close $handle
set cell_total [expr {[dict get $counts R] + [dict get $counts SL] + [dict get $counts L]}]
set slvt_share [expr {double([dict get $counts SL]) / $cell_total}]
set report [open $out_dir/vt_share.rpt w]
puts $report [format "cells %d\nRVT %d\nLVT %d\nSLVT %d\nSLVT share %.4f\nlimit %.2f" \
  $cell_total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share $slvt_share_limit]
close $report
if {$slvt_share > $slvt_share_limit} {
  error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# CELLS PER UNIT
# With the hierarchy kept, each module's own cells are weighted by how often
# it is placed and summed by module family (variants such as name$1 and
# name__hash fold into name).
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)} {
  set own [dict create]
  set children [dict create]
  set module ""
  set in_submodules 0
  set handle [open $out_dir/cell_usage.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
      set in_submodules 0
      dict set children $module {}
    } elseif {$module eq "design hierarchy"} {
      continue
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+cells$} $line -> count]} {
      dict set own $module $count
    } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
      set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
      dict lappend children $module $child $count
    } elseif {[string trim $line] eq ""} {
      set in_submodules 0
    }
  }
  close $handle

  set placed [dict create $design_top 1]
  set pending [list $design_top]
  while {[llength $pending]} {
    set pending [lassign $pending parent]
    foreach {child count} [dict get $children $parent] {
      dict incr placed $child [expr {$count * [dict get $placed $parent]}]
      lappend pending $child
    }
  }

  set unit_cells [dict create]
  set unit_places [dict create]
  dict for {name count} $placed {
    regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $name {} unit
    dict incr unit_cells $unit [expr {[dict get $own $name] * $count}]
    dict incr unit_places $unit $count
  }
  set report [open $out_dir/unit_cells.tsv w]
  puts $report "unit\tinstances\tcells"
  set total 0
  foreach unit [lsort [dict keys $unit_cells]] {
    puts $report "$unit\t[dict get $unit_places $unit]\t[dict get $unit_cells $unit]"
    incr total [dict get $unit_cells $unit]
  }
  puts $report "total\t-\t$total"
  close $report
}
