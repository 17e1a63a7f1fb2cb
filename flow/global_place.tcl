source [file join [file dirname [info script]] common.tcl]

# ROUTING LAYERS AND WIRES
# Clock wires are estimated on M5, where the tree will run, not at the
# platform's mean.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area > $out_dir/area.rpt
report_worst_slack -max > $out_dir/slack.rpt
report_tns >> $out_dir/slack.rpt

save_stage
