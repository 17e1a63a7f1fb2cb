# What a metal-only change through a spare gate costs at SS, by distance
# from the cluster.
source $::env(FLOW_SETTINGS)

# DETOUR MODEL
# A net from an x1 driver to its load is cut and led through one spare NAND2
# of a cluster that lies L um away, out and back on M2 and M3, with the other
# NAND2 input held high. The timer sees each leg as its wire capacitance; the
# wire's own resistance adds the Elmore term 0.5 r c L^2 + r L Cpin on top
# (kohm/um and fF/um give ps). Cells take the sign-off's 5% late derate.
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set resistances {}
set capacitances {}
foreach layer {M2 M3} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> r c]} {
    error "no wire values for $layer in the platform's RC script"
  }
  lappend resistances $r
  lappend capacitances $c
}
set wire_r [expr {([lindex $resistances 0] + [lindex $resistances 1]) / 2.0}]
set wire_c [expr {([lindex $capacitances 0] + [lindex $capacitances 1]) / 2.0}]
foreach lib $slow_libs {
  read_liberty $lib
}
set netlist [open $::env(WORK)/detour.v w]
puts $netlist "module detour(input a, input high, output direct, output through);
  wire d0, d1, l0, l1;
  INVx1_ASAP7_75t_R driver_direct(.A(a), .Y(d0));
  INVx1_ASAP7_75t_R load_direct(.A(d0), .Y(direct));
  INVx1_ASAP7_75t_R driver_through(.A(a), .Y(d1));
  NAND2x1_ASAP7_75t_R spare(.A(d1), .B(high), .Y(l0));
  INVx1_ASAP7_75t_R load_through(.A(l0), .Y(through));
endmodule"
close $netlist
read_verilog $::env(WORK)/detour.v
link_design detour
create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [get_ports a]
set_input_transition 40 [get_ports a]
set_case_analysis 1 [get_ports high]
set_timing_derate -late -cell_delay 1.05
set_output_delay 0 -clock virtual [get_ports {direct through}]
set_load 0.6 [get_ports {direct through}]

proc arrival {port} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  return [expr {10000.0 - [get_property $path slack]}]
}

set pin_cap 0.6
set table [open $::env(OUT) w]
puts $table "reach_um\tdetour_ps"
foreach reach $::env(REACHES) {
  set leg_cap [expr {$wire_c * $reach}]
  set_load [expr {$leg_cap + $pin_cap}] [get_nets d1]
  set_load [expr {$leg_cap + $pin_cap}] [get_nets l0]
  set elmore [expr {2 * (0.5 * $wire_r * $wire_c * $reach * $reach + $wire_r * $reach * $pin_cap)}]
  set detour [expr {[arrival through] - [arrival direct] + $elmore}]
  puts $table [format "%g\t%.1f" $reach $detour]
}
close $table
