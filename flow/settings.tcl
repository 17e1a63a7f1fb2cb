# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set design_top tpf
set thread_count 4

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x34.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# Flops, clock gates and clock buffers come from the RVT libraries alone, so
# the SLVT sequential library is never read.
set slow_libs {}
foreach vt {RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram_256x64.lib]

# M8 and M9 have no resistance in the platform's RC script; these are the
# extraction rules' values, so that the grid can be analysed.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# CELL USE
# The thin xp cells crowd the lower layers. DFFHQx4, the negative-edge,
# asynchronous and latch cells have no scan twin; scan flops and clock gates
# are placed by the flow alone.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}
set slvt_share_limit 0.28

# FLOORPLAN
set site_name asap7sc7p5t
# The outline of release 1.0.1, derived there at 53% utilization of the free
# area and an aspect ratio of 1.3, is held for every speed grade at the locked
# die area. The netlist has grown since, and the floorplan check reads about
# 68% with the spare cells against the required 53%, an open item. The stage
# stops a netlist that would fill more than the limit, to catch a runaway.
set core_margin 2.16
set die_size {213.948 164.700}
set utilization_target 0.53
set utilization_limit 0.70
set keepout_area_share 0.04
set keepout_centre {0.40 0.60}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout_routing_margin 0.5

# MACROS
set pair_channel 10.0
set pair_halo 4.0
set log_row_west_x 62.0
set log_south_row_lift 10.0
set channel_row_gap 0.54
set log_master_name fakeram7_256x34
set index_master_name fakeram_256x64

# PINS
set west_pin_layer M4
set south_pin_layer M5

# POWER
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
# layer width spacing pitch offset (offsets are strap centres from the core
# edge, VSS first). Every M6 strap lies under an M8 strap of its net. The M7
# straps are cut down to stacks where they cross such a pair, so M7 keeps no
# strap of its own. M8 and M9 repeat every 5.4 um for each net, so that a
# 16 um micro-bump pad covers at least two straps of its net wherever it lands.
set core_straps {
  M5 0.12 0.072 10.8 2.7
  M6 0.288 2.412 10.8 2.7
  M7 0.544 2.156 5.4 1.35
  M8 1.6 1.1 5.4 2.7
  M9 1.6 1.1 5.4 1.35
}
set macro_strap {M5 0.216 0.072 2.16 0.54}
set supply_pin_layer M9
# Via cuts between M6, M7 and M8 and between M8 and M9 are spread to the
# spacing that the kit's rules ask for.
set stack_cut_pitch 0.078
set top_cut_pitch 0.114

# SCAN
set scan_chain_count 16
set scan_column_width 5.4
set scan_leaf_column_width 20
set scan_swap {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
# The placer's density aim, and the share of the band between the log rows
# that global placement may fill (a partial blockage, in percent). With the
# index's set-age table the cells need 0.567 of the placer's free area, so at
# an aim of 0.55 the placer filled the band like the rest, and repair took its
# densest 10 um bins to 65.6% (800 MHz) and 70.5% (900 MHz), over the 65% that
# the floorplan allows. With 90% of the band open its bins leave global
# placement at 52% mean and 57% at most and end at 63.0% and 62.2% after
# routing. At 85% the band's edge took what the repair displaced from the
# fuller rows outside (70.4% at 800 MHz), and at 95% it reached 67.4%. The aim
# stands above the 0.585 that the cells then need.
set place_density 0.62
set band_placement_density 90
set max_fanout 24
set tie_low_cell TIELOx1_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R

# SPARE CELLS
# Clusters of spare cells in the base layers for a later metal-only change
# (specification, Floorplan, Spare cells). Each cluster stands on three rows
# from its lower-left corner in spare_places, each row's cells placed west to
# east and past any tap, within spare_cluster_width. Every spare instance is
# named spare_<cluster>_<slot>, every tie net spare_<cluster>_<slot>_net. The
# flops' clock pins hang on the clock; every other input is held by the
# cluster's low tie cells, at most spare_tie_fanout pins on each. The high tie
# cell is a spare constant and drives nothing.
set spare_prefix spare_
set spare_rows {
  {ff0 SDFHx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R lo0 TIELOx1_ASAP7_75t_R}
  {nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
   aoi22 AOI22x1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R lo1 TIELOx1_ASAP7_75t_R}
  {oai22 OAI22x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
   buf0 BUFx4_ASAP7_75t_R hi0 TIEHIx1_ASAP7_75t_R}
}
set spare_cluster_width 3.0
set spare_clock_pin CLK
set spare_tie_fanout 16
# Reach (um, Manhattan) from a logic cell's centre to the nearest cluster's
# centre; cells in a pin channel, where no cluster may stand, are held to the
# channel reach.
set spare_reach 25
set spare_channel_reach 35
# Spares that a change has connected; none in the base design.
set spare_used {}
source [file join [file dirname [info script]] spare_places.tcl]

# CORNERS
# From the clock tree on, every stage times the fast corner beside the slow
# one. The macros have a typical view only, which serves both.
set fast_libs {}
foreach vt {RVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# CLOCK TREE
# RVT buffers only. Clock wires are estimated on M5 (19 ohm/um) rather than
# at the platform's mean of 51 ohm/um.
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 25
# A clock gate serves registers within this half perimeter (um) and on one
# side of the keep-out, and a group has at least the minimum of registers.
set clock_gate_span 60
set clock_gate_min_sinks 12
# The macros hang on a branch of their own, with one buffer for each macro
# pair in its pin channel, of the size in this list that gives the pair the
# largest lead. Lead is the macro clock's arrival ahead of the registers'
# mean at the fast corner, in ps: at least 40 for hold at the macro inputs,
# plus 10 for routing, and not so much that the address paths lose setup.
set macro_clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# Each macro's clock gate drives the 25 fF of the macro's clock pin, so the
# gates of a pair take the size that, with the pair buffer, brings the lead
# nearest the middle of the window. An ICGx1 drives that pin at about 380 ps
# of slew at SS with any wire, over the 320 ps limit, so the list starts at x2.
set macro_clock_gates {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set macro_clock_lead {50 80}

# TIMING REPAIR
# Margins in ps over placement estimates, kept for the wires to come.
set setup_margin 10
set hold_margin 10

# ROUTING
# Share of each signal layer's tracks that global routing leaves to
# detailed routing, and the worst slack (ps, at either corner) on global
# routes from which detailed routing may start.
set routing_adjustment 0.25
set route_gate_setup -25
set route_gate_hold -5

# FILL
# Both flavours, since a gap takes fill of the implant beside it.
set fill_cells {}
foreach vt {R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# DETAILED ROUTING
# Threads and wall time limit (s) of the router.
set route_thread_count 4
set route_time_limit 3600

# GDS
# Layouts of the cells, in the flavours of the cell LEFs. The macros have none.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# ECO
# Hold kept in hand on input paths at FF (ps), and the cell and the delay
# (ps at FF, with its wire) of one delay buffer on such a path.
set port_hold_margin 20
set hold_delay_cell BUFx2_ASAP7_75t_R
set hold_delay_step 8
# Setup kept in hand on the extracted wires of the routed layout (ps, at SS).
# Detailed routing leaves the worst setup slack where it falls, and a repair
# to zero keeps nothing above it: at 900 MHz the routed layout read -40 ps,
# the repair left +6.6 ps, and sign-off read +13.8 ps.
set eco_setup_margin 15
