# ==============================================================================
#  check_placed.tcl    Floorplan targets held against the placed layout
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set failures 0
set checked  0

proc judge {item passed detail} {
  incr ::checked
  if {!$passed} { incr ::failures }
  puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]
        && [regexp {u_(pixel|coefficient|line|fifo)_ram_([0-9])} [$inst getName] -> kind index]} {
      dict set found $kind$index $inst
    }
  }
  return $found
}

proc read_layout {def} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {![file readable $def]} { error "cannot read $def" }
  read_def $def
}

if {[catch {

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ------------------------------------------------------------------------------
#  Outline at the floorplan
# ------------------------------------------------------------------------------

read_layout $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_w * $core_h)}]
judge utilization [expr {abs($utilization - 53.0) <= 1.0}] \
  [format "%.2f%% of the core at the floorplan, cells and macros (53 +/- 1)" $utilization]

set aspect [expr {$core_w / $core_h}]
judge aspect [expr {abs($aspect - 1.4) <= 0.01}] \
  [format "%.3f, core %.2f x %.2f um (1.4 +/- 0.01)" $aspect $core_w $core_h]

# ------------------------------------------------------------------------------
#  Placed layout
# ------------------------------------------------------------------------------

read_layout $::env(PLACED_DEF)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set row_h  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_w [um [[[lindex [$block getRows] 0] getSite] getWidth]]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
judge "cells placed" [expr {$placed > 0}] "$placed standard cells"

# ------------------------------------------------------------------------------
#  Monitor keep-out
# ------------------------------------------------------------------------------

set keepout 140.0
set ko_x1 [expr {[$die xMax] - round($keepout * $dbu)}]
set ko_y1 [$die yMin]
set ko_x2 [$die xMax]
set ko_y2 [expr {[$die yMin] + round($keepout * $dbu)}]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $ko_x1 $ko_y1 $ko_x2 $ko_y2]} { lappend intruders [$inst getName] }
}
judge "keep-out cells" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances inside [lrange $intruders 0 2]"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $ko_x1 $ko_y1 $ko_x2 $ko_y2]} { incr rows }
}
judge "keep-out rows" [expr {$rows == 0}] "$rows rows inside"

set shapes {}
set layers_in {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $ko_x1 $ko_y1 $ko_x2 $ko_y2]} { continue }
      if {[$box isVia]} {
        lappend shapes "[$net getName] via"
      } elseif {[[$box getTechLayer] getName] ne "TopMetal2"} {
        lappend shapes "[$net getName] [[$box getTechLayer] getName]"
      } else {
        dict set layers_in TopMetal2 1
      }
    }
  }
}
judge "keep-out shapes" [expr {[llength $shapes] == 0}] \
  "[llength $shapes] shapes below TopMetal2 inside [lrange [lsort -unique $shapes] 0 3], crossed by [dict keys $layers_in]"

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
judge "keep-out signal wires" [expr {$routed == 0}] \
  "$routed routed nets; this check reads unrouted layouts only"

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $ko_x1 && [$box yMin] <= $ko_y1
      && [$box xMax] >= $ko_x2 && [$box yMax] >= $ko_y2} { set hard 1 }
}
judge "keep-out placement blockage" $hard "hard blockage over the box"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $ko_x1 && [$box yMin] <= $ko_y1 && [$box xMax] >= $ko_x2 && [$box yMax] >= $ko_y2} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $blocked $layer]} { lappend missing $layer }
}
judge "keep-out routing obstructions" [expr {[llength $missing] == 0}] \
  "Metal1 to TopMetal1 obstructed; missing [expr {$missing eq {} ? "none" : $missing}]"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set found [macros]
judge "macro count" [expr {[dict size $found] == 12}] "[dict size $found] of 12 found by name"

proc macro_box {name} {
  set box [[dict get $::found $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

set expected {
  coefficient0 {west R0} coefficient1 {west MX} coefficient2 {west R0} coefficient3 {west MX}
  pixel0       {west R0} pixel1       {west MX} pixel2       {west R0} pixel3       {west MX}
  fifo0        {east R0} fifo1        {east MX} line0        {east R0} line1        {east MX}
}
dict for {name place} $expected {
  if {![dict exists $found $name]} {
    judge "macro $name" 0 "not found"
    continue
  }
  lassign $place bank orientation
  set inst [dict get $found $name]
  lassign [macro_box $name] x1 y1 x2 y2
  set on_grid [expr {abs(($x1 - $core_x1) / $site_w - round(($x1 - $core_x1) / $site_w)) < 1e-6
                  && abs(($y1 - $core_y1) / $row_h - round(($y1 - $core_y1) / $row_h)) < 1e-6}]
  set flush [expr {$bank eq "west" ? abs($x1 - $core_x1) < 1e-6 : $core_x2 - $x2 >= 0 && $core_x2 - $x2 < $site_w}]
  set ok [expr {[$inst getOrient] eq $orientation && $on_grid && $flush && [$inst isFixed]}]
  judge "macro $name" $ok [format "%s at (%.2f, %.2f), %s bank, %s, %s, %s (wanted %s, flush, on grid, fixed)" \
    [$inst getOrient] $x1 $y1 $bank [expr {$flush ? "flush" : "not flush"}] \
    [expr {$on_grid ? "on grid" : "off grid"}] [$inst getPlacementStatus] $orientation]
}

if {[dict size $found] == 12} {
  set north_west [lindex [macro_box coefficient0] 3]
  set south_west [lindex [macro_box pixel3] 1]
  set north_east [lindex [macro_box fifo0] 3]
  set south_east [lindex [macro_box line1] 1]
  judge "west bank edges" [expr {$core_y2 - $north_west < $row_h && abs($south_west - $core_y1) < 1e-6}] \
    [format "top %.2f um and bottom %.2f um from the core edges" [expr {$core_y2 - $north_west}] [expr {$south_west - $core_y1}]]
  judge "east bank edges" [expr {$core_y2 - $north_east < $row_h
                                 && $south_east >= $core_y1 + $keepout && $south_east < $core_y1 + $keepout + $row_h}] \
    [format "top %.2f um from the core edge, bottom %.2f um above the keep-out" \
      [expr {$core_y2 - $north_east}] [expr {$south_east - $core_y1 - $keepout}]]

  # Each R0 macro faces south onto its MX partner, which faces north
  set order {coefficient0 coefficient1 coefficient2 coefficient3 pixel0 pixel1 pixel2 pixel3}
  set descending 1
  for {set i 1} {$i < 8} {incr i} {
    if {[lindex [macro_box [lindex $order $i]] 1] >= [lindex [macro_box [lindex $order [expr {$i - 1}]]] 1]} {
      set descending 0
    }
  }
  judge "west bank order" $descending "coefficient 0 to 3, then pixel 0 to 3, north to south"
  judge "east bank order" [expr {[lindex [macro_box fifo0] 1] > [lindex [macro_box fifo1] 1]
                                 && [lindex [macro_box fifo1] 1] > [lindex [macro_box line0] 1]
                                 && [lindex [macro_box line0] 1] > [lindex [macro_box line1] 1]}] \
    "FIFO 0, FIFO 1, line 0, line 1, north to south"

  foreach {north south} {coefficient0 coefficient1 coefficient2 coefficient3 pixel0 pixel1 pixel2 pixel3 fifo0 fifo1 line0 line1} {
    set channel [expr {[lindex [macro_box $north] 1] - [lindex [macro_box $south] 3]}]
    judge "channel $north $south" [expr {$channel >= 80.0}] [format "%.2f um between the pin edges (80 or more)" $channel]
  }
}

# ------------------------------------------------------------------------------
#  Channel fences
# ------------------------------------------------------------------------------

set regions [$block getRegions]
judge "channel fences" [expr {[llength $regions] == 6}] "[llength $regions] of 6 regions"
foreach region $regions {
  set group [lindex [$region getGroups] 0]
  set box   [lindex [$region getBoundaries] 0]
  set strangers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] eq $group} { continue }
    if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr strangers }
  }
  judge "fence [$region getName]" [expr {$strangers == 0}] \
    "$strangers cells of other logic inside, [llength [$group getInsts]] of the pair's"
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

set die_x1 [um [$die xMin]]
set die_y1 [um [$die yMin]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]

proc pin_edge {box} {
  set x1 [um [$box xMin]]; set y1 [um [$box yMin]]; set x2 [um [$box xMax]]; set y2 [um [$box yMax]]
  if {abs($x1 - $::die_x1) < 1e-6} { return west }
  if {abs($x2 - $::die_x2) < 1e-6} { return east }
  if {abs($y2 - $::die_y2) < 1e-6} { return north }
  if {abs($y1 - $::die_y1) < 1e-6} { return south }
  return inside
}

proc pin_side {name} {
  switch -glob -- $name {
    s_axis_*                          { return west }
    m_axis_*                          { return east }
    reg_* - core_clk - core_rst_n     { return north }
    test_mode - scan_en - scan_in* - scan_out* { return south }
  }
  return unknown
}

if {[dict size $found] == 12} {
  set centre_x1 [lindex [macro_box coefficient0] 2]
  set centre_x2 [lindex [macro_box fifo0] 0]
  set mouths [list \
    [list [lindex [macro_box coefficient3] 3] [lindex [macro_box coefficient2] 1]] \
    [list [lindex [macro_box pixel1] 3] [lindex [macro_box pixel0] 1]]]
  set east_span [list [lindex [macro_box line0] 3] [lindex [macro_box fifo1] 1]]
} else {
  set centre_x1 $die_x1; set centre_x2 $die_x2; set mouths {}; set east_span {0 0}
}

set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set side [pin_side $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    judge "pin $name" 0 "[llength $bpins] pin shapes"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge  [pin_edge $box]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set direction [[$box getTechLayer] getDirection]
  set problems {}
  if {$edge ne $side} { lappend problems "on the $edge edge" }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend problems "on $layer" }
  if {$edge in {north south} && $direction ne "VERTICAL"} { lappend problems "$layer across a $edge edge" }
  if {$edge in {west east} && $direction ne "HORIZONTAL"} { lappend problems "$layer across a $edge edge" }
  if {$edge in {north south} && ($x < $centre_x1 || $x > $centre_x2)} { lappend problems "outside the centre region" }
  if {$edge eq "west"} {
    set at_mouth 0
    foreach mouth $mouths { if {$y > [lindex $mouth 0] && $y < [lindex $mouth 1]} { set at_mouth 1 } }
    if {!$at_mouth} { lappend problems "at no middle channel mouth" }
  }
  if {$edge eq "east" && ($y < [lindex $east_span 0] || $y > [lindex $east_span 1])} {
    lappend problems "outside the logic region below the FIFO pair"
  }
  if {($edge eq "south" && $x > $die_x2 - $keepout) || ($edge eq "east" && $y < $die_y1 + $keepout)} {
    lappend problems "on an edge of the keep-out"
  }
  if {[llength $problems] > 0} {
    judge "pin $name" 0 [join $problems ", "]
  }
  dict lappend counts $side [llength $problems]
}
foreach side {west east north south unknown} {
  if {![dict exists $counts $side]} { continue }
  set pins [dict get $counts $side]
  set bad  [llength [lsearch -all -not -exact $pins 0]]
  judge "pins $side" [expr {$bad == 0 && $side ne "unknown"}] "[llength $pins] pins, $bad misplaced"
}

# Ten TopMetal2 taps on the centre line at x = (2i + 1) W / 20, VDD at even i
set die_w [expr {$die_x2 - $die_x1}]
set die_h [expr {$die_y2 - $die_y1}]
set taps {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend taps [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
        [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] $net_name [[$box getTechLayer] getName]]
    }
  }
}
set taps [lsort -real -index 0 $taps]
set tap_errors 0
for {set i 0} {$i < [llength $taps]} {incr i} {
  lassign [lindex $taps $i] x y net_name layer
  if {abs($x - $die_x1 - (2 * $i + 1) * $die_w / 20) > 1.0 || abs($y - $die_y1 - $die_h / 2) > 1.0
      || $net_name ne [expr {$i % 2 == 0 ? "VDD" : "VSS"}] || $layer ne "TopMetal2"} { incr tap_errors }
}
judge "supply taps" [expr {[llength $taps] == 10 && $tap_errors == 0}] \
  "[llength $taps] TopMetal2 taps, $tap_errors off the centre line, their place or net"

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

set settings {}
foreach script [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings [list [file tail $script] [string trim $arguments]]
    }
  }
  close $channel
}
set wrong [lsearch -all -inline -not -index 1 -exact $settings {-signal Metal1-Metal5}]
judge "signal routing layers" [expr {[llength $settings] > 0 && [llength $wrong] == 0}] \
  "[llength $settings] settings in the flow, [llength $wrong] other than Metal1-Metal5 [join $wrong]"

set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getSWires]] > 0} { incr high }
}
judge "signal special wires" [expr {$high == 0}] "$high signal nets with special wiring"

} message]} {
  puts "FAIL  check                               $message"
  exit 1
}

puts [format "%d items, %d failed" $checked $failures]
if {$failures > 0} { exit 1 }
