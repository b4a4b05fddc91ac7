# ==============================================================================
#  pdn.tcl    Power grid and supply taps of ime
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set out_dir  $::env(BUILD_DIR)/pdn
file mkdir $out_dir

read_db $::env(BUILD_DIR)/floorplan/ime.floorplan.odb

# The scan swap rebuilds instances, so it runs ahead of the grid
source $flow_dir/scan_swap.tcl

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Strap sizes
# ------------------------------------------------------------------------------

# Peak power is taken as 100 mW until the workload gives a figure. The
# limits apply at 1.25 times that, 104 mA a net and 21 mA a tap, with 24 mV
# of static drop and 70% of each layer's DC current limit.
#   TopVia2   2.2 ohm a cut, 7 mA a cut: 21 mA needs 3 cuts. The 60 or so
#             cuts under a tap drop under 1 mV.
#   TopMetal1 0.021 ohm/sq, 10.5 mA/um. A 4 um strap every 100 um, fed at
#             the centre line, carries 2.5 mA each way (0.24 um) and drops
#             about 5 mV over 760 um. Each strap feeds every rail it crosses
#             through a via stack from Metal1, and at a 25 um pitch those
#             stacks took 15% of the Metal2 to Metal4 tracks in the centre
#             region, where global routing overflowed; 100 um routes.
#   TopMetal2 0.0145 ohm/sq, 11.2 mA/um. 10 um every 100 um moves half of a
#             tap's current up to 210 um sideways for about 0.1 mV.
#   Metal5    0.103 ohm/sq, 1.4 mA/um. A macro draws at most 3.4 mA (BIST),
#             and 2 um straps every 20 um put two or more across each of
#             its supply bands, 0.5 mA each. Over logic, 1 um every 75.6 um
#             only ties the TopMetal1 straps together.
#   Metal1    0.44 um rails fed every 100 um carry under 40 uA at three
#             times the mean density, against 0.31 mA.
# The straps alone drop about 6 mV. The via stacks and the uneven spread
# of the cells come on top.
set die      [[ord::get_db_block] getDieArea]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set die_w    [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h    [expr {double([$die yMax] - [$die yMin]) / $dbu}]

source $flow_dir/straps.tcl
set tm2_width  10.0
set tm2_pitch 100.0
set m5_width    1.0
set m5_pitch   75.6
set sram_width  2.0
set sram_pitch 20.0

# TopMetal2 straps keep clear of the centre line, which carries the taps
set tm2_offset [expr {fmod($die_h / 2 - $tm2_pitch / 4, $tm2_pitch / 2) - $tm2_width / 2}]

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

# The keep-out's routing obstructions end the Metal5 and TopMetal1 straps at
# its edges. TopMetal2 is not obstructed there, so its straps cross it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width $m5_width  -pitch $m5_pitch  -offset 10.0
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe  -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
#  Macro grid
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
#  Supply taps
# ------------------------------------------------------------------------------

# Ten TopMetal2 taps on the horizontal centre line at x = (2i + 1) W / 20,
# VDD at even i. Each runs over its tenth of the width less 8 um, so that it
# crosses the TopMetal1 straps of its net there and the grid joins them. Its
# ends stop in the gaps between straps, since a strap that a tap only grazes
# gets no via, and its pin is the part centred on the tap's place.
set block      [ord::get_db_block]
set tm2        [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {$die_w / 10 - 8.0}]
set strap_gap  [expr {$tm1_offset + $tm1_width + ($tm1_pitch / 2 - $tm1_width) / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire($net_name) [odb::dbSWire_create $net ROUTED]
  set bterm($net_name) [$block findBTerm $net_name]
  if {$bterm($net_name) eq "NULL"} {
    set bterm($net_name) [odb::dbBTerm_create $net $net_name]
  }
  $bterm($net_name) setSigType [$net getSigType]
  $bterm($net_name) setIoType INOUT
}
# Tap corners fall between grid points where W / 20 does, and the DRC deck
# wants every TopMetal2 shape on the 5 nm manufacturing grid.
set mfg_grid [[ord::get_db_tech] getManufacturingGrid]
proc on_grid {microns} {
  return [expr {round($microns * $::dbu / $::mfg_grid) * $::mfg_grid}]
}

for {set i 0} {$i < 10} {incr i} {
  set net_name [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
  set centre_x [expr {(2 * $i + 1) * $die_w / 20}]
  set west_x   [expr {$strap_gap + ceil(($centre_x - $tap_length / 2 - $strap_gap) / ($tm1_pitch / 2)) * $tm1_pitch / 2}]
  set east_x   [expr {$strap_gap + floor(($centre_x + $tap_length / 2 - $strap_gap) / ($tm1_pitch / 2)) * $tm1_pitch / 2}]
  set half     [expr {min($centre_x - $west_x, $east_x - $centre_x)}]
  set y1       [on_grid [expr {$die_h / 2 - $tm2_width / 2}]]
  set y2       [on_grid [expr {$die_h / 2 + $tm2_width / 2}]]
  odb::dbSBox_create $swire($net_name) $tm2 \
    [on_grid $west_x] $y1 [on_grid $east_x] $y2 STRIPE
  set pin [odb::dbBPin_create $bterm($net_name)]
  odb::dbBox_create $pin $tm2 \
    [on_grid [expr {$centre_x - $half}]] $y1 [on_grid [expr {$centre_x + $half}]] $y2
  $pin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------------------

pdngen -dont_add_pins

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $out_dir/ime.pdn.odb
write_def $out_dir/ime.pdn.def
