source [file join [file dirname [info script]] common.tcl]

# TAPS
# Rows were already cut round the macros and the keep-out, so no halo here.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps, and an M8 and M9 mesh whose
# M9 straps are the block's supply pins. The kit's wide V6 cut stands 34 nm
# from the next one where the deck asks for 45, so the stacks take square
# cuts.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
  -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $top_cut_pitch $top_cut_pitch]

# MACRO GRID
# Dense M5 straps over each macro cross its M4 supply pins and reach the
# M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $log_master_name $index_master_name]
lassign $macro_strap layer width spacing pitch offset
add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M7 STACKS
# M6 and M8 run the same way, so M7 joins them in short stacks. Each M7
# strap is cut to the pieces that hold both an M6 and an M8 via of its net,
# and the vias left on one side only go with the rest of the strap.
proc via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc cut_stack_straps {net} {
  set straps {}
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        switch [via_layers $sbox] {
          {M6 M7} {lappend lower $sbox}
          {M7 M8} {lappend upper $sbox}
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps $sbox
      }
    }
  }
  set used [dict create]
  set stacks 0
  foreach strap $straps {
    set tops [lmap via $upper {expr {[boxes_overlap $via $strap] ? $via : [continue]}}]
    set bottoms [lmap via $lower {expr {[boxes_overlap $via $strap] ? $via : [continue]}}]
    set pieces {}
    foreach top $tops {
      foreach bottom $bottoms {
        if {[$bottom yMin] >= [$top yMin] && [$bottom yMax] <= [$top yMax]} {
          lappend pieces [list [$top yMin] [$top yMax]]
          dict set used $top 1
          dict set used $bottom 1
          break
        }
      }
    }
    set swire [$strap getSWire]
    set layer [$strap getTechLayer]
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    odb::dbSBox_destroy $strap
    foreach piece $pieces {
      odb::dbSBox_create $swire $layer $x0 [lindex $piece 0] $x1 [lindex $piece 1] STRIPE
      incr stacks
    }
  }
  foreach via [concat $lower $upper] {
    if {![dict exists $used $via]} {
      odb::dbSBox_destroy $via
    }
  }
  if {$stacks == 0} {
    error "no M7 stack joins M6 to M8 on [$net getName]"
  }
  return $stacks
}

set report [open $out_dir/grid.rpt w]
foreach name {VDD VSS} {
  puts $report "$name M7 stacks [cut_stack_straps [$block findNet $name]]"
}
close $report

# Every macro supply pin and every rail must reach the block's pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
