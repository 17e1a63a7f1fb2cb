# CLOCK
source [file join [file dirname [info script]] tpf_grade.sdc]
create_clock -name clk -period $clock_period [get_ports clk]

# CASE ANALYSIS
# Scan shift is off while the march test runs.
set_case_analysis 0 [get_ports scan_en]

# Every collar selects the BIST side while u_mbist.bist_active_q is 1, so only the BIST paths into the macros are
# timed here. Synthesis keeps the register's true value and the flip-flops in use (DFFHQN, SDFH after the scan
# swap) have only an inverted output, so that pin is 0. The wildcard takes the cell-type suffix of the name.
set_case_analysis 0 [get_pins {u_mbist.bist_active_q$*/QN}]

# DERATES, PORT DRIVERS AND PORT BUDGETS
source [file join [file dirname [info script]] tpf_common.sdc]
