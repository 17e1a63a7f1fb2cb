# CLOCK
source [file join [file dirname [info script]] tpf_grade.sdc]
create_clock -name clk -period $clock_period [get_ports clk]

# CASE ANALYSIS
# Scan shift is off in functional operation. The BIST-active register is left free on purpose, so that its
# select tree to the collars and the BIST paths into the macros are timed at the full clock rate here too.
set_case_analysis 0 [get_ports scan_en]

# DERATES, PORT DRIVERS AND PORT BUDGETS
source [file join [file dirname [info script]] tpf_common.sdc]
