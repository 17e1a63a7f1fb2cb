source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# PINS
# The abstract keeps the signal pins and the supply pins, which are the M9
# straps of VDD and VSS.
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw
set raw [open $lef.raw]
set lines [split [read $raw] "\n"]
close $raw
file delete $lef.raw

# A leading comment of the writer, which may name its version, is left out.
set out [open $lef w]
set heading 1
foreach line $lines {
  if {$heading && [string match "#*" $line]} continue
  set heading 0
  if {$line eq "  OBS"} break
  puts $out $line
}

# OBSTRUCTIONS
# M1 to M7 and the M8 mesh are closed over the whole block. The keep-out's
# routing blockage is listed again on its layers, so that the TSV field can be
# read off the abstract.
set die [$block getDieArea]
set die_rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $out "  OBS"
foreach layer [concat $keepout_layers M8] {
  puts $out "    LAYER $layer ;"
  puts $out "      RECT $die_rect ;"
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} continue
    puts $out "      RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
  }
}
puts $out "  END"
puts $out "END $design_top"
puts $out "END LIBRARY"
close $out
