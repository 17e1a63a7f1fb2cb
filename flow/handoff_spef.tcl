source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. They take the via
# figures of the kit's wire estimates, which is also how sign-off extracts.
set rules [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rules] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rules
if {$vias == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}

# PARASITICS
# The kit's rules hold one process corner, so the slow and the fast SPEF carry
# the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
