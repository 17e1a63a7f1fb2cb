source [file join [file dirname [info script]] common.tcl]

# SWAP
# Every flop is rebuilt as its scan twin under the same name, since the
# twin has two pins more. SE goes to scan_en now and SI stays open until the
# chains are stitched after global placement.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}
set twins [dict create {*}$scan_swap]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "register [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

set report [open $out_dir/scan_swap.rpt w]
puts $report "scan flops $swapped"
close $report

save_stage
