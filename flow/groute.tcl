# ==============================================================================
#  groute.tcl    Global routing, its repair, antennas and decap of ime
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set out_dir  $::env(BUILD_DIR)/groute
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# ------------------------------------------------------------------------------
#  Corners and design
# ------------------------------------------------------------------------------

source $flow_dir/scenes.tcl
source $flow_dir/channels.tcl

read_corners
read_db $::env(BUILD_DIR)/cts/ime.cts.odb
if {[info procs design_settings] ne ""} { design_settings }
set ::clock_tree_built 1
foreach mode {func capture shift} { add_mode $mode }
source $flow_dir/parasitics.tcl

set placed {}
foreach inst [[ord::get_db_block] getInsts] { dict set placed [$inst getName] 1 }

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# Metal1 mostly serves pin access. The macros leave only the centre region
# and the channels to Metal2 and Metal4, so the vertical layers give up no
# more than 15% of their tracks.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.30
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $out_dir/congestion.rpt -guide_file $out_dir/ime.route.guide

estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
#  Repair on global routes
# ------------------------------------------------------------------------------

# More setup margin here overfills Metal4 in the centre (0.15 ns left 35
# gcell edges short of free tracks), so the rest waits for the routed wires.
# The global-route estimate reads typical endpoints 0.14 to 0.23 ns worse
# than sign-off and hold at most 0.04 ns better (run R08).
#
# Hold is repaired here only where it fails, and the margin is left to the
# repair on the routed wires. This estimate puts the core clock's leaves
# 0.12 ns later at the fast corner than the routed tree does, which a margin
# turns into delay cells on the paths from reg_clk. On the lock-up latch's
# path into u_registers.u_file.read_data it added a fifth delay cell, and the
# routed layout kept 0.51 ns of hold there and 0.04 ns of setup. A margin of
# zero still pads the ends that meet hold narrowly, so it is set just under.
global_route -start_incremental
repair_design_free -slew_margin 60 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin -0.001
place_ties
join_channels $placed
clear_channels
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "global route, after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# ------------------------------------------------------------------------------
#  Decoupling
# ------------------------------------------------------------------------------

# After the last repair on global routes, before detailed routing
source $flow_dir/decap.tcl
check_placement -verbose

# ------------------------------------------------------------------------------
#  Database before detailed routing
# ------------------------------------------------------------------------------

# The DEF holds every decap cell at the place that the final DEF must keep
write_guides $out_dir/ime.groute.guide
write_db     $out_dir/ime.groute.odb
write_def    $out_dir/ime.groute.def
