source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ONE CORNER
# Every corner gets a session of its own. With both loaded, the fast model
# takes the slow clock-to-output times, which would hide hold misses at the top.
set corner $::env(HANDOFF_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The layout's own constraints, with every mode's paths live, less the port
# drivers. A driver on the clock port would be counted into every arc.
set clock_tree_built 1
tee -variable messages [list read_sdc $::env(HANDOFF_MODEL_SDC)]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages message]} {
  error "constraints: $message"
}

# TIMING MODEL
# The arcs take in the session's derates. A leading comment of the writer,
# which may name its version, gives way to a plain first line, so that the
# file changes only with the layout.
set model $::env(HANDOFF_LIB)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $design_top $model.raw
set raw [open $model.raw]
set text [read $raw]
close $raw
regsub {^(/\*[^\n]*\*/\n)*} $text "/* Timing model of $design_top at $::env(HANDOFF_CORNER_NAME) for the $::env(TPF_GRADE) MHz grade, from the routed and extracted layout (make handoff) */\n" text
set out [open $model w]
puts -nonewline $out $text
close $out
file delete $model.raw
