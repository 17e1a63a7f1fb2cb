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
# M9 straps are the block's supply pins. M7 carries only the via stacks
# from M6 to M8.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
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

# Every macro supply pin and every rail must reach the block's pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
