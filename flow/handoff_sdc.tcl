source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# LAYOUT AT SS
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF ONE MODE
# Read as sign-off reads them, behind the built tree, and written back with
# every collection expanded. The port budgets still name a reference pin here.
set clock_tree_built 1
tee -variable messages [list read_sdc $::env(HANDOFF_MODE_SDC)]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages message]} {
  error "constraints: $message"
}
write_sdc -digits 4 $::env(HANDOFF_RAW_SDC)
