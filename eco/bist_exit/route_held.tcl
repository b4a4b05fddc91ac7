# ==============================================================================
#  route_held.tcl    Routes the ECO's nets with every other net held
# ==============================================================================

set out_dir  $::env(BUILD_DIR)/eco
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $out_dir/ime.patched.def
set block [ord::get_db_block]

set file [open $out_dir/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# ------------------------------------------------------------------------------
#  Held nets
# ------------------------------------------------------------------------------

# Every net but the touched ones becomes special, its wire turned shape by
# shape into special wiring, so that both routers see it as fixed metal and
# neither moves nor reroutes it.
set held   {}
set boxes  0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getName] in $touched} { continue }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin [$via getBBox]
      odb::dbSBox_create $special $via \
        [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
}
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} { error "route_held: no net $name in the patched DEF" }
}
puts "route_held: [llength $held] nets held as $boxes special shapes, [llength $touched] nets to route"

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# The grid's capacity comes from the held wiring alone, since no guide file
# is read. The layer adjustments are those of the route stage.
set_routing_layers -signal Metal1-Metal4
set_global_routing_layer_adjustment Metal1 0.30
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# An empty round first reports the congestion of the held layout, before
# the changed nets are routed.
global_route -start_incremental
global_route -end_incremental -verbose
puts "route_held: congestion before the ECO's nets, above; after them, below"
global_route -verbose -congestion_report_file $out_dir/held_congestion.rpt

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

file delete $out_dir/held_drc.rpt
detailed_route -output_drc $out_dir/held_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal4
set file [open $out_dir/held_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route_held: detailed route violations: $violations"
if {$violations > 0} { error "route_held: $violations violations left by the detailed route" }

# The held wiring is taken off again before the DEF is written, since only
# the touched nets are read from it and some of its shapes are too small to
# be written as special wires (ODB-0465).
foreach net $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
write_def $out_dir/ime.held_route.def
