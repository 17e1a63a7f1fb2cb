# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# CASE ANALYSIS
# Every scan flip-flop takes its scan input and every register clock gate is held open, so the chains
# shift. The SRAM clock gates follow their enables.
set_case_analysis 1 [get_ports scan_en]

# DERATES, PORT DRIVERS AND PORT BUDGETS
# The chip's scan wires reach the slices from one test controller through repeaters, so they get 3 ns of the
# 10 ns shift cycle at each end. The hold side stays at zero as for the functional ports.
set scan_budget 3000
source [file join [file dirname [info script]] tpf_common.sdc]
