# CLOCK
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way instead of 5%. Their setup and
# hold times both grow by 10%, which for hold is the early derate on the check, hence above 1.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# trigger and report links, west edge
set trigger_inputs [get_ports {trig_valid trig_data[*]}]
set_input_delay {*}$outside -max 440 $trigger_inputs
set_input_delay {*}$outside -min 0 $trigger_inputs
set_output_delay {*}$outside -max 440 [get_ports trig_ready]
set_output_delay {*}$outside -min 0 [get_ports trig_ready]

set report_inputs [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -max 500 $report_inputs
set_input_delay {*}$outside -min 0 $report_inputs

# request link and engine reset, south edge
# rst_n comes from the slice's reset synchronizer, which sits with the request queue, so it takes that side's budget.
set request_inputs [get_ports {pf_credit pf_rst_n rst_n}]
set_input_delay {*}$outside -max 625 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set request_outputs [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$outside -max 625 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# configuration link, south edge
set config_inputs [get_ports {cfg_req_valid cfg_req_data[*] cfg_rst_n}]
set_input_delay {*}$outside -max 685 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_output_delay {*}$outside -max 685 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# scan access, south edge
# At the functional rate the scan ports share the south edge with the request link and take its budget. The shift
# mode sets scan_budget to its own figure before it sources this file. The variable is cleared after use, so that
# a later read in the same session starts from the functional figure again.
if {![info exists scan_budget]} {
  set scan_budget 625
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
unset scan_budget
