# CLOCK
source [file join [file dirname [info script]] tpf_grade.sdc]
create_clock -name clk -period $clock_period [get_ports clk]

# CASE ANALYSIS
# None in synthesis and layout. scan_en stays live, so the scan paths and the enable's buffer tree get their setup
# and hold repair together with the functional paths, and the BIST-active register stays live as in functional mode.

# DERATES, PORT DRIVERS AND PORT BUDGETS
source [file join [file dirname [info script]] tpf_common.sdc]
