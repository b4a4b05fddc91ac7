# ==============================================================================
#  eco.tcl    Metal-only ECO on the routed database of ime
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set out_dir  $::env(BUILD_DIR)/eco
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

source $flow_dir/scenes.tcl

read_corners
read_db $::env(BUILD_DIR)/route/ime.route.odb
if {[info procs design_settings] ne ""} { design_settings }
set ::clock_tree_built 1
foreach mode {func capture shift} { add_mode $mode }
source $flow_dir/parasitics.tcl

# ------------------------------------------------------------------------------
#  Cells to flip
# ------------------------------------------------------------------------------

# A listed cell is mirrored in its row and every net on it is routed anew.
# Sign-off's routing check of run R12 found one Metal1 spacing fault at a
# small patch that the router adds where it reaches the Q pin of
# u_feature.first_tag[0] at the cell's east edge, which the router's own
# check passes. Routed again alone, the net took the same patch, and
# mirrored, the flop routed clean (run R13). The layout of the present
# floorplan passes that check as routed (run R14), so no cell is listed.
set eco_flips {}

set block [ord::get_db_block]
set nets {}
foreach name $eco_flips {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
  set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  set status [$inst getPlacementStatus]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
  $inst setPlacementStatus $status
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} { lappend nets $net }
  }
}

# ------------------------------------------------------------------------------
#  Reroute
# ------------------------------------------------------------------------------

proc route_violations {report} {
  if {![file exists $report]} { error "the router wrote no report $report" }
  set file  [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set_routing_layers -signal Metal1-Metal5
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  set route_options {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
  file delete $out_dir/eco_drc.rpt
  detailed_route -output_drc $out_dir/eco_drc.rpt {*}$route_options
}

file delete $out_dir/final_drc.rpt
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "eco: [llength $eco_flips] cells mirrored, [llength $nets] nets routed again, [route_violations $out_dir/final_drc.rpt] route violations"
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

write_db  $out_dir/ime.eco.odb
write_def $out_dir/ime.eco.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/ime.eco.spef
read_corner_spef $out_dir/ime.eco.spef
puts "eco, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
