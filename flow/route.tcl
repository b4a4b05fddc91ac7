# ==============================================================================
#  route.tcl    Detailed routing, repair on routed wires and fill of ime
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set out_dir  $::env(BUILD_DIR)/route
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# ------------------------------------------------------------------------------
#  Corners and design
# ------------------------------------------------------------------------------

source $flow_dir/scenes.tcl

read_corners
read_db $::env(BUILD_DIR)/groute/ime.groute.odb
read_guides $::env(BUILD_DIR)/groute/ime.groute.guide
if {[info procs design_settings] ne ""} { design_settings }
set ::clock_tree_built 1
foreach mode {func capture shift} { add_mode $mode }
source $flow_dir/parasitics.tcl

# The repair on routed wires routes its changes globally again, with the
# settings of the global-route stage
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.30
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

proc route_violations {report} {
  if {![file exists $report]} { error "the router wrote no report $report" }
  set file  [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set route_options {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
file delete $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt {*}$route_options

# The router rests once its starts stop gaining. Another seed opened the last
# knots at the coefficient channel mouth and beside the strap via stacks.
for {set seed 1} {$seed <= 2 && [route_violations $out_dir/route_drc.rpt] > 0} {incr seed} {
  file delete $out_dir/route_drc.rpt
  detailed_route -output_drc $out_dir/route_drc.rpt {*}$route_options -or_seed $seed
}
puts "route violations: [route_violations $out_dir/route_drc.rpt]"

# ------------------------------------------------------------------------------
#  Repair on the routed wires
# ------------------------------------------------------------------------------

# Where the tool can repair, reroute and extract in rounds, its hook does so
# here. Its legalization must leave gaps that the fillers in the design can
# close, and with only the decap cells in place (7 and 4 sites) a gap of 3,
# 5 or 6 sites beside a new buffer failed the round (DPL-0002). Plain fill
# therefore stands before the repair, and fills again after it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[info procs repair_routed] ne ""} {
  repair_routed $out_dir/route_drc.rpt
  puts "route violations after repair: [route_violations $out_dir/route_drc.rpt]"
}

# ------------------------------------------------------------------------------
#  Fill and supplies
# ------------------------------------------------------------------------------

# Plain fill takes the sites that the repair left. Decap stands since the
# global-route stage: placed after routing, the kit's decap cells break
# Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

file delete $out_dir/final_drc.rpt
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "route violations after fill: [route_violations $out_dir/final_drc.rpt]"
report_design_area

# Extraction drops the router's patches, so the database is written first
write_db  $out_dir/ime.route.odb
write_def $out_dir/ime.route.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/ime.route.spef
read_corner_spef $out_dir/ime.route.spef
puts "routed, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
