source [file join [file dirname [info script]] common.tcl]

# SCAN FLOPS IN PLACE ORDER
# The flops are walked in columns from west to east, up one column and down
# the next, and the walk is cut into equal chains. Spare flops join no chain.
set scan_master_names [dict values [dict create {*}$scan_swap]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_master_names && ![string match "${spare_prefix}*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {int([um $x] / $scan_column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $key $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops"
}

# Follows buffers back from a scan output port to the cell input that a tie
# cell drives, so the chain's end can take its place.
proc tied_input {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list bterm $bterm]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^TIE} $master]} {
      return [list bterm $bterm]
    }
    if {![regexp {^BUF} $master]} {
      error "scan output [$bterm getName] is driven by [$cell getName] ($master), not by a constant"
    }
    set input [$cell findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      return [list iterm $input]
    }
    set net [$input getNet]
  }
}

# STITCHING
set report [open $out_dir/chains.rpt w]
puts $report "chain\tlength\tfirst\tlast"
set flops [lmap flop $flops {lindex $flop 2}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [chain_members $flops $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net [$scan_in getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $scan_in_net
  }
  set previous $scan_in_net
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  lassign [tied_input [$block findBTerm "scan_out\[$chain\]"]] kind term
  if {$kind eq "iterm"} {
    $term connect $previous
  } else {
    $term disconnect
    $term connect $previous
  }
  puts $report "$chain\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
}
close $report

# Tie cells that drove the scan outputs and now drive nothing go; spare tie
# cells stay.
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]] || [string match "${spare_prefix}*" [$inst getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

save_stage
