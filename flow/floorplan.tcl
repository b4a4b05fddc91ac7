# ==============================================================================
#  floorplan.tcl    Core outline, rows and monitor keep-out of ime
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_2P_256x32_c2_bm_bist
set out_dir   $::env(BUILD_DIR)/floorplan
file mkdir $out_dir

# ------------------------------------------------------------------------------
#  Libraries and netlist
# ------------------------------------------------------------------------------

# Sign-off reads the technology and cell LEFs of the flow's IHP platform,
# whose via rules are named unlike the kit's, so the layout is built on them.
read_lef     $platform/lef/sg13g2_tech.lef
read_lef     $platform/lef/sg13g2_stdcell.lef
read_lef     $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

read_verilog $::env(NETLIST)
link_design  ime

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
set macro_h    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_h    [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# The released outline stays. Its core was sized for the frozen RTL of
# release 1.0 (475,781 um2 of cells and the twelve macros at 53% of a 1.4:1
# core), and the pins, supply taps, macros and grid of the abstract hang on it.
set core_w 2075.52
set core_h 1481.76

# The west bank stacks eight macros and four channels over the full height.
# Below about 80 um a channel does not route its pair's pins, so stop here.
set channel [expr {($core_h - 8 * $macro_h) / 4}]
if {$channel < 80.0} {
  error "core height [format %.2f $core_h] um leaves channels of [format %.1f $channel] um"
}

# The follow-pin rails on the north and south core edges, and the TopMetal1
# straps that reach their vias, stand 0.63 um beyond the rows. The die
# leaves two horizontal track pitches for them on both edges, so that no
# metal lies outside the outline and the rows stay on the track grid.
set edge_margin 0.84
set die_h [expr {$core_h + 2 * $edge_margin}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $core_w $die_h] \
  -core_area [list 0 $edge_margin $core_w [expr {$core_h + $edge_margin}]]

puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%, channel %.1f um" \
  $core_w $die_h $core_w $core_h $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}] $channel]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------

# Metal1 to Metal5 on the cells' own grid: 0.48 um across, 0.42 um along rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
#  Monitor keep-out
# ------------------------------------------------------------------------------

set keepout      140.0
set keepout_box  [list [expr {$core_w - $keepout}] 0 $core_w $keepout]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] ko_x1 ko_y1 ko_x2 ko_y2

# Rows that reach into the box end on the last whole site west of it, so no
# follow-pin rail is drawn inside.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ko_y2 || [$box xMax] <= $ko_x1} { continue }
  set name     [$row getName]
  set origin   [$row getOrigin]
  set orient   [$row getOrient]
  set spacing  [$row getSpacing]
  set sites    [expr {($ko_x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

odb::dbBlockage_create $block $ko_x1 $ko_y1 $ko_x2 $ko_y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $ko_x1 $ko_y1 $ko_x2 $ko_y2
}

# ------------------------------------------------------------------------------
#  Macros and pins
# ------------------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# ------------------------------------------------------------------------------
#  Rows around macros
# ------------------------------------------------------------------------------

cut_rows -halo_width_x 2.0 -halo_width_y 2.0

write_db  $out_dir/ime.floorplan.odb
write_def $out_dir/ime.floorplan.def
