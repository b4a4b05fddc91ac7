# ==============================================================================
#  decap.tcl    Decoupling cells of ime, before detailed routing
# ==============================================================================

# Sourced by the global-route stage after the last repair on global routes
# and the antenna repair (specification, decoupling). Placed before detailed
# routing, the router sees the decap cells and keeps Metal1 spacing (M1.b);
# placed after it, they are squeezed against its wires.
#
# 1. The grid analysis solves VDD with the session's cell powers, and its own
#    insertion fills the free sites where the drop is highest first, up to
#    decap_target pF.
# 2. Decap is then taken out of the six macro channels and the channel
#    mouths (the repair on routed wires puts its hold buffers at the macro
#    inputs there) and the spare clusters, each with decap_clearance um
#    round it, and out of decap_edge um round the macros and the monitor
#    keep-out. The repair on routed wires failed to legalize its round
#    (DPL-0002) where decap stood in the row under a macro's corner.
# 3. In every bin of decap_bin_sites sites by decap_bin_rows rows, decap
#    fills at most decap_fill of the sites that were free before step 1, so
#    that the repair on routed wires keeps room for its buffers. A bin over
#    that share loses its last-inserted cells, where the drop was lowest.
# 4. The cells left are locked and kept from repair, so that no later
#    legalization moves them and the repair on routed wires, which takes
#    every spacer cell for fill, neither removes them nor lays new ones, and
#    they are joined to the supplies.
#
# The capacitance of a decap cell is an estimate from its transistors' gate
# area in the kit's netlist: sg13g2_decap_8 has 2.84 um2 of thin gate oxide,
# about 35 fF; sg13g2_decap_4 half of that.

set decap_cells     {sg13g2_decap_8 0.035 sg13g2_decap_4 0.0175}
set decap_target    5000.0
set decap_fill      0.80
set decap_bin_sites 84
set decap_bin_rows  10
set decap_clearance 2.0
set decap_edge      5.0
set decap_prefix    DECAP_

namespace eval decap {}

proc decap::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc decap::is_decap {inst} {
  return [dict exists $::decap_cells [[$inst getMaster] getName]]
}

# Boxes, in database units, that take no decap
proc decap::exclusions {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage getMaxDensity] > 0 ? "mouth" : "keep-out"}]
    lappend boxes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # A spare cluster's box is that of its cells
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} { continue }
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x1 y1 x2 y2
      dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {cluster box} $clusters {
    lappend boxes [list spare {*}$box]
  }
  set grown {}
  foreach box $boxes {
    lassign $box kind x1 y1 x2 y2
    set clear [expr {round(($kind in {macro keep-out} ? $::decap_edge : $::decap_clearance) * $dbu)}]
    lappend grown [list $kind [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]
  }
  return $grown
}

# Bin of a point in database units
proc decap::bin_of {x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set bin_w [expr {$::decap_bin_sites * [$site getWidth]}]
  set bin_h [expr {$::decap_bin_rows * [$site getHeight]}]
  return [list [expr {($x - [$core xMin]) / $bin_w}] [expr {($y - [$core yMin]) / $bin_h}]]
}

# Free sites of each bin: the rows' sites less those of the placed cells
proc decap::free_sites {} {
  set block  [ord::get_db_block]
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set core   [$block getCoreArea]
  set bin_w  [expr {$::decap_bin_sites * $site_w}]
  set free   [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [bin_of [$box xMin] [$box yMin]] first row_bin
    set y [$box yMin]
    for {set x [$box xMin]} {$x < [$box xMax]} {} {
      lassign [bin_of $x $y] column
      set edge [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_w)}]
      dict incr free [list $column $row_bin] [expr {($edge - $x) / $site_w}]
      set x $edge
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr free $key [expr {-[$box getDX] / $site_w}]
  }
  return $free
}

proc decap::capacitance {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [dict get $::decap_cells [[$inst getMaster] getName]]}]
  }
  return $total
}

proc decap::insert {} {
  set block  [ord::get_db_block]
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set free   [free_sites]

  # 1. Insertion led by the drop of VDD, with the repair's new cells joined
  global_connect
  analyze_power_grid -net VDD
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  insert_decap -target_cap $::decap_target -cells $::decap_cells -net VDD
  set inserted {}
  set order 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    if {![is_decap $inst]} { error "decap: insert_decap added [$inst getName], a [[$inst getMaster] getName]" }
    lappend inserted $inst
  }
  # Insertion order: the number in the name
  set inserted [lsort -command {apply {{a b} {
    if {![regexp {([0-9]+)$} [$a getName] -> na]} { set na 0 }
    if {![regexp {([0-9]+)$} [$b getName] -> nb]} { set nb 0 }
    expr {$na - $nb}
  }}} $inserted]
  puts [format "decap inserted: %d cells, %.3f nF" [llength $inserted] [expr {[capacitance $inserted] / 1000.0}]]

  # 2. Exclusions
  set boxes   [exclusions]
  set removed [dict create]
  set kept    {}
  foreach inst $inserted {
    set box [$inst getBBox]
    set hit ""
    foreach exclusion $boxes {
      lassign $exclusion kind x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set hit $kind
        break
      }
    }
    if {$hit ne ""} {
      dict incr removed $hit
      odb::dbInst_destroy $inst
    } else {
      lappend kept $inst
    }
  }
  dict for {kind count} $removed { puts [format "decap removed from %-8s areas: %d cells" $kind $count] }

  # 3. At most decap_fill of each bin's free sites
  set used [dict create]
  set by_bin [dict create]
  foreach inst $kept {
    set box [$inst getBBox]
    set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr used $key [expr {[$box getDX] / $site_w}]
    dict lappend by_bin $key $inst
  }
  set thinned 0
  set final {}
  dict for {key insts} $by_bin {
    set limit [expr {$::decap_fill * ([dict exists $free $key] ? [dict get $free $key] : 0)}]
    set sites [dict get $used $key]
    # Last inserted first out
    for {set i [expr {[llength $insts] - 1}]} {$i >= 0 && $sites > $limit} {incr i -1} {
      set inst [lindex $insts $i]
      set sites [expr {$sites - [[$inst getBBox] getDX] / $site_w}]
      odb::dbInst_destroy $inst
      set insts [lreplace $insts $i $i]
      incr thinned
    }
    dict set used $key $sites
    lappend final {*}$insts
  }
  puts [format "decap removed over %.0f%% of a bin's free sites: %d cells" [expr {100 * $::decap_fill}] $thinned]

  # 4. Fixed and joined to the supplies
  foreach inst $final {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  global_connect
  set highest 0.0
  dict for {key sites} $used {
    if {[dict exists $free $key] && [dict get $free $key] > 0} {
      set highest [expr {max($highest, double($sites) / [dict get $free $key])}]
    }
  }
  set counts [dict create]
  foreach inst $final { dict incr counts [[$inst getMaster] getName] }
  puts [format "decap placed: %d cells (%s), %.3f nF, highest share of a bin's free sites %.1f%%" \
    [llength $final] [join [lmap {master count} $counts {format "%d %s" $count $master}] ", "] \
    [expr {[capacitance $final] / 1000.0}] [expr {100 * $highest}]]
}

decap::insert
