set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
write_timing_report $out_dir/before

# ELECTRICAL REPAIR
repair_design

# SETUP AND HOLD REPAIR
# Both corners count. scan_en is live in the flow constraints, so the shift
# paths from one scan flop to the next get their hold repair here too.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
write_timing_report $out_dir/after
write_clock_report $out_dir/clock.rpt {slow fast}
check_threshold_share $out_dir/vt_share.rpt
report_design_area > $out_dir/area.rpt

global_connect
save_stage
