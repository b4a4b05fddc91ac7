# ==============================================================================
#  header_qp_eco.tcl    Functional ECO of version 2 on the release layout
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set out_dir   $::env(ECO_DIR)
set start_db  $::env(ECO_START_DB)
set cone_file $::env(ECO_CONES)
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

source $flow_dir/scenes.tcl

read_corners
read_db $start_db
if {[info procs design_settings] ne ""} { design_settings }
set ::clock_tree_built 1
foreach mode {func capture shift} { add_mode $mode }
source $flow_dir/parasitics.tcl
source $cone_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every start cell is locked where it stands, and each keeps its place
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { lappend start_nets [$net getName] }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is not in the database" }
  return $net
}

proc net_place {net} {
  set points {}
  foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc nearest_point {points place} {
  set best {}
  foreach point $points {
    set gap [distance $point $place]
    if {$best eq "" || $gap < $best} { set best $gap }
  }
  return $best
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# ------------------------------------------------------------------------------
#  New cells
# ------------------------------------------------------------------------------

# A new flop is the scan twin of the one that synthesis chose
set new_cells {}
set new_nets  {}
foreach entry $eco_registers {
  lassign $entry name master
  set scan_master [string map {sg13g2_df sg13g2_sdf} $master]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  if {$inst eq "NULL"} { error "eco: could not create $name ($scan_master)" }
  lappend new_cells $inst
  set net [odb::dbNet_create $block [regsub {\$_[A-Za-z0-9_]+_$} $name {}]]
  [$inst findITerm Q] connect $net
  dict set register_nets $name $net
  lappend new_nets $net
}
foreach entry $eco_gates {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
  lappend new_cells $inst
}
foreach entry $eco_gates {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "new"} {
      set name [lindex $reference 1]
      if {[$block findNet $name] eq "NULL"} { lappend new_nets [odb::dbNet_create $block $name] }
    }
  }
}

# ------------------------------------------------------------------------------
#  Places to aim at
# ------------------------------------------------------------------------------

# Each new cell aims at the mean of the cells that it shares nets with. The
# changed registers are fixed points, and the new cells settle between them in
# a few rounds. A released function may be carried by nets all over the die,
# so each round takes the driver of the candidate nearest the cell's aim.
set anchors {}
set neighbours {}
set choices {}
foreach entry $eco_gates {
  lassign $entry name master pins
  foreach {pin reference} $pins {
    switch [lindex $reference 0] {
      released {
        set points {}
        foreach candidate [lindex $reference 1] {
          set net [find_net $candidate]
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lappend points [centre [$driver getInst]]
          } else {
            lappend points {*}[net_place $net]
          }
        }
        dict lappend choices $name $points
      }
      new {
        if {[[[$db findMaster $master] findMTerm $pin] getIoType] ne "OUTPUT"} {
          dict lappend neighbours $name [lindex $reference 1]
          dict lappend neighbours net:[lindex $reference 1] $name
        }
      }
      register {
        dict lappend neighbours $name [lindex $reference 1]
        dict lappend neighbours [lindex $reference 1] $name
      }
      default  { error "eco: $name/$pin has a reference of kind [lindex $reference 0]" }
    }
  }
}
foreach entry $eco_links {
  lassign $entry name pin reference
  if {[lindex $reference 0] in {new register}} {
    set target [lindex $reference 1]
    if {[$block findInst $name] ne "NULL" && ![dict exists $register_nets $name]} {
      dict lappend anchors net:$target [centre [find_inst $name]]
    } else {
      dict lappend neighbours net:$target $name
      dict lappend neighbours $name $target
    }
  }
}

# The driver of each new net, so that a net's place is its driver's
foreach entry $eco_gates {
  lassign $entry name master pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "new" && [[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set driver_of [lindex $reference 1] $name
    }
  }
}
foreach entry $eco_registers { dict set driver_of [lindex $entry 0] [lindex $entry 0] }

proc member_place {key} {
  if {[dict exists $::driver_of $key]} { set key [dict get $::driver_of $key] }
  return [dict get $::places $key]
}

set places {}
set cell_names [concat [lmap entry $eco_registers {lindex $entry 0}] [lmap entry $eco_gates {lindex $entry 0}]]
lassign [centre [find_inst [lindex [lindex $eco_links 0] 0]]] start_x start_y
foreach name $cell_names { dict set places $name [list $start_x $start_y] }
dict for {net gate} $driver_of {
  if {[dict exists $anchors net:$net]} { dict lappend anchors $gate {*}[dict get $anchors net:$net] }
  if {[dict exists $neighbours net:$net]} { dict lappend neighbours $gate {*}[dict get $neighbours net:$net] }
}
for {set round 0} {$round < 40} {incr round} {
  set moved {}
  foreach name $cell_names {
    set points {}
    if {[dict exists $anchors $name]} { set points [dict get $anchors $name] }
    if {[dict exists $neighbours $name]} {
      foreach key [dict get $neighbours $name] { lappend points [member_place $key] }
    }
    if {[dict exists $choices $name]} {
      set aim [dict get $places $name]
      foreach options [dict get $choices $name] {
        set best {}
        foreach point $options {
          set gap [distance $point $aim]
          if {$best eq "" || $gap < $best_gap} {
            set best     $point
            set best_gap $gap
          }
        }
        lappend points $best
      }
    }
    if {[llength $points] == 0} { continue }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set moved $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
  set places [dict merge $places $moved]
}

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------

# A released function may be carried by several nets of a buffer tree. The
# branch nearest the new cell is taken.
proc released_net {names place} {
  set best NULL
  set best_gap {}
  foreach name $names {
    set net [find_net $name]
    set gap [nearest_point [net_place $net] $place]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  return $best
}

# A clock or reset branch must keep within the library's fanout of eight
proc peer_net {names place} {
  set best NULL
  set best_gap {}
  foreach name $names {
    set net [find_net $name]
    if {[load_count $net] >= 8} { continue }
    set gap [nearest_point [net_place $net] $place]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} { error "eco: no branch among [llength $names] has room for another load" }
  return $best
}

proc reference_net {reference place} {
  switch [lindex $reference 0] {
    released { return [released_net [lindex $reference 1] $place] }
    peers    { return [peer_net [lindex $reference 1] $place] }
    new      { return [find_net [lindex $reference 1]] }
    register { return [dict get $::register_nets [lindex $reference 1]] }
    default  { error "eco: reference of kind [lindex $reference 0]" }
  }
}

set touched_nets $new_nets
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} { lappend ::touched_nets $net }
}

foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [find_inst $name]
  foreach {pin reference} $pins {
    set net [reference_net $reference [dict get $places $name]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

set clock_links {}
foreach entry $eco_links {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set place [expr {[dict exists $places $name] ? [dict get $places $name] : [centre $inst]}]
  set net [reference_net $reference $place]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  if {$pin eq "CLK"} { lappend clock_links "$name [$net getName]" }
}

# ------------------------------------------------------------------------------
#  Dead gates
# ------------------------------------------------------------------------------

# Each listed gate must have lost every load, or the cone analysis was wrong
set removed_cells {}
set removed_boxes {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    touch $net
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[$other getInst] getName] ni $eco_removed} {
          error "eco: $name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} { error "eco: $name drives a port" }
    }
  }
  lappend removed_cells $name
  set box [$inst getBBox]
  lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  odb::dbInst_destroy $inst
}

# Nets left with no pins go with their wires
set kept_nets {}
foreach net $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net
  }
}
set touched_nets $kept_nets

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# The chains are traced from their scan inputs. A new flop joins the chain
# that is shortest, after the lock-up latch, between the two neighbours that
# it lengthens least, and one flop goes to each chain in turn.
# Repair may have put buffers and inverter pairs on a scan path. Each scan
# input is traced back to the flop, latch or port that drives it.
proc scan_source {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco: scan net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst $inverted]
  }
  error "eco: scan net [$net getName] is not traced to a source"
}

set scan_next {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set iterm [$inst findITerm SCD]
  } elseif {[string match sg13g2_dllrq* $master]} {
    set iterm [$inst findITerm D]
  } else {
    continue
  }
  if {[$iterm getNet] eq "NULL"} { continue }
  lassign [scan_source [$iterm getNet]] source inverted
  if {$inverted} { error "eco: the scan path into [$inst getName] inverts" }
  if {[dict exists $scan_next $source]} { error "eco: the scan chain forks after $source" }
  dict set scan_next $source [list $inst $iterm]
}

proc trace_chain {chain} {
  set key "port:scan_in\[$chain\]"
  set links {}
  while {[dict exists $::scan_next $key]} {
    set link [dict get $::scan_next $key]
    lappend links $link
    set key [lindex $link 0]
    if {[llength $links] > 2000} { error "eco: chain $chain does not end" }
  }
  return $links
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} { dict set chains $chain [trace_chain $chain] }

proc chain_length {links} {
  set count 0
  foreach link $links {
    if {![string match sg13g2_dllrq* [[[lindex $link 0] getMaster] getName]]} { incr count }
  }
  return $count
}

set scan_report {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst [find_inst $name]
  set place [dict get $places $name]
  set chain -1
  dict for {index links} $chains {
    if {$chain < 0 || [chain_length $links] < [chain_length [dict get $chains $chain]]} { set chain $index }
  }
  set links [dict get $chains $chain]
  set first 0
  for {set index 0} {$index < [llength $links]} {incr index} {
    if {[string match sg13g2_dllrq* [[[lindex [lindex $links $index] 0] getMaster] getName]]} { set first [expr {$index + 1}] }
  }
  set best -1
  for {set index [expr {max($first, 1)}]} {$index < [llength $links]} {incr index} {
    set before [centre [lindex [lindex $links $index-1] 0]]
    set after  [centre [lindex [lindex $links $index] 0]]
    set cost [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
    if {$best < 0 || $cost < $best_cost} {
      set best      $index
      set best_cost $cost
    }
  }
  lassign [lindex $links $best] next next_iterm
  set scan_net [$next_iterm getNet]
  $next_iterm disconnect
  [$inst findITerm SCD] connect $scan_net
  $next_iterm connect [dict get $register_nets $name]
  touch $scan_net
  set enable [[[lindex [lindex $links $best] 0] findITerm SCE] getNet]
  set enable_net [released_net [list [$enable getName]] $place]
  [$inst findITerm SCE] connect $enable_net
  touch $enable_net
  dict set chains $chain [linsert $links $best [list $inst [$inst findITerm SCD]]]
  lappend scan_report [list $name $chain [[lindex [lindex $links $best-1] 0] getName] [$next getName]]
}

# Chain list for the scan check, in the placement stage's form
set file [open $out_dir/scan_chains.txt w]
puts $file "# Scan chains of ime version 2, written by flow/header_qp_eco.tcl. Names are the netlist's, unescaped."
puts $file [format "# %-5s %6s  %-60s %s" chain length first last]
dict for {chain links} $chains {
  set members [lmap link $links {
    if {[string match sg13g2_dllrq* [[[lindex $link 0] getMaster] getName]]} { continue }
    string map {\\ {}} [[lindex $link 0] getName]
  }]
  puts $file [format "  %-5s %6d  %-60s %s" $chain [llength $members] [lindex $members 0] [lindex $members end]]
  puts "eco scan: chain $chain [llength $members] flops"
}
close $file
foreach entry $scan_report { puts "eco scan: [lindex $entry 0] joins chain [lindex $entry 1] between [lindex $entry 2] and [lindex $entry 3]" }
foreach entry $clock_links { puts "eco clock: [lindex $entry 0] on [lindex $entry 1]" }

# ------------------------------------------------------------------------------
#  Placement in free sites
# ------------------------------------------------------------------------------

# Free sites are those of the fill cells, outside the channel fences and the
# areas in front of the channel mouths, which are kept for the channels'
# wires. A new cell takes the nearest stretch of fill that is wide enough,
# and the fill that it leaves is made up again from the smaller fill cells.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]

set keep_clear {}
set mouth_depth  [expr {40 * $dbu}]
set mouth_margin [expr {20 * $dbu}]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMax] < $core_centre} {
      lappend keep_clear [list [$box xMin] [$box yMin] [expr {[$box xMax] + $mouth_depth}] [$box yMax]]
      lappend keep_clear [list [$box xMax] [expr {[$box yMin] - $mouth_margin}] [expr {[$box xMax] + $mouth_depth}] [expr {[$box yMax] + $mouth_margin}]]
    } else {
      lappend keep_clear [list [expr {[$box xMin] - $mouth_depth}] [$box yMin] [$box xMax] [$box yMax]]
      lappend keep_clear [list [expr {[$box xMin] - $mouth_depth}] [expr {[$box yMin] - $mouth_margin}] [$box xMin] [expr {[$box yMax] + $mouth_margin}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fill by row, as {x width name}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [$box yMax] {}]
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} { continue }
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {y fills} $fill_by_row { dict set fill_by_row $y [lsort -integer -index 0 $fills] }

proc clear_of_keep {x1 y1 x2 y2} {
  foreach box $::keep_clear {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

# Stretches of abutting fill in one row
proc stretches {y} {
  set result {}
  set start {}
  set end {}
  foreach fill [dict get $::fill_by_row $y] {
    lassign $fill x1 x2
    if {$start ne "" && $x1 == $end} {
      set end $x2
    } else {
      if {$start ne ""} { lappend result [list $start $end] }
      set start $x1
      set end   $x2
    }
  }
  if {$start ne ""} { lappend result [list $start $end] }
  return $result
}

# The corner of the cell's outline goes to x y, whatever its orientation
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
  $inst setPlacementStatus PLACED
}

set fill_count 0
proc make_fill {x1 x2 y orient} {
  while {$x1 < $x2} {
    set sites [expr {($x2 - $x1) / $::site_width}]
    foreach master $::fill_masters {
      set width [[$::db findMaster $master] getWidth]
      if {$width <= $x2 - $x1} { break }
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] header_qp_fill_$::fill_count]
    incr ::fill_count
    place_at $inst $x1 $y $orient
    dict lappend ::fill_by_row $y [list $x1 [expr {$x1 + $width}] [$inst getName]]
    set x1 [expr {$x1 + $width}]
  }
}

# The sites of the removed gates are filled, so that no gap breaks the
# N-well rules, and new cells may take them as any other fill
foreach box $removed_boxes {
  lassign $box x1 y x2
  make_fill $x1 $x2 $y [lindex [dict get $rows $y] 0]
}
dict for {y fills} $fill_by_row { dict set fill_by_row $y [lsort -integer -index 0 $fills] }
set hole_fill $fill_count
puts "eco place: the sites of [llength $removed_boxes] removed gates take $hole_fill fill cells"

set removed_fill {}
proc place_in_fill {inst target} {
  lassign $target tx ty
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {y row} $::rows {
    set row_gap [expr {abs($y + $height / 2 - $ty)}]
    if {$best ne "" && $row_gap >= [lindex $best 0]} { continue }
    if {![dict exists $::fill_by_row $y]} { continue }
    foreach stretch [stretches $y] {
      lassign $stretch x1 x2
      if {$x2 - $x1 < $width} { continue }
      set x [expr {min(max($tx - $width / 2, $x1), $x2 - $width)}]
      set x [expr {$x1 + (($x - $x1) / $::site_width) * $::site_width}]
      if {![clear_of_keep $x $y [expr {$x + $width}] [expr {$y + $height}]]} { continue }
      set cost [expr {$row_gap + abs($x + $width / 2 - $tx)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
    }
  }
  if {$best eq ""} { error "eco: no free sites for [$inst getName]" }
  lassign $best cost x y
  set orient [lindex [dict get $::rows $y] 0]
  set kept {}
  set gaps {}
  foreach fill [dict get $::fill_by_row $y] {
    lassign $fill x1 x2 name
    if {$x2 <= $x || $x1 >= $x + $width} {
      lappend kept $fill
      continue
    }
    odb::dbInst_destroy [$::block findInst $name]
    lappend ::removed_fill $name
    if {$x1 < $x} { lappend gaps [list $x1 $x] }
    if {$x2 > $x + $width} { lappend gaps [list [expr {$x + $width}] $x2] }
  }
  dict set ::fill_by_row $y $kept
  foreach gap $gaps { make_fill {*}$gap $y $orient }
  dict set ::fill_by_row $y [lsort -integer -index 0 [dict get $::fill_by_row $y]]
  place_at $inst $x $y $orient
  return $cost
}

set longest 0
foreach inst $new_cells {
  set cost [place_in_fill $inst [dict get $places [$inst getName]]]
  set longest [expr {max($longest, $cost)}]
}
puts [format "eco place: %d cells in free sites, farthest %.1f um from its aim, %d fill cells replaced by %d" \
  [llength $new_cells] [expr {double($longest) / $dbu}] [llength $removed_fill] [expr {$fill_count - $hole_fill}]]

global_connect
check_placement -verbose

# No start cell may have moved
set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  if {[list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]] ne $state} {
    puts "eco place: $name moved"
    incr moved
  }
}
if {$moved > 0} { error "eco: $moved start cells moved" }

# ------------------------------------------------------------------------------
#  Timing before routing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "eco, placed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $out_dir/ime.eco_placed.odb

puts "eco nets: [llength $touched_nets] nets touched"

# ------------------------------------------------------------------------------
#  Incremental route
# ------------------------------------------------------------------------------

proc route_violations {report} {
  if {![file exists $report]} { error "the router wrote no report $report" }
  set file  [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.30
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc reroute {nets report} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer Metal5
  puts "eco route: [llength $nets] nets, [route_violations $report] violations"
}

proc extract_and_report {label} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out_dir/ime.eco.spef
  read_corner_spef $::out_dir/ime.eco.spef
  puts "eco, $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

reroute $touched_nets $out_dir/eco_drc.rpt
extract_and_report "routed, extracted"

# ------------------------------------------------------------------------------
#  Repair of the changed nets
# ------------------------------------------------------------------------------

# The start cells are held, so repair can only add buffers, on the nets that
# the change broke: new loads on released nets exceed the fanout of eight,
# and the register port's held data reaches the new flop too early in the
# shift mode. The release's own ends keep more hold slack than the margin
# (0.067 ns in run R14), so they are left alone. New buffers go to free
# sites like the new cells.
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ni $fill_masters} { set_dont_touch $inst }
}
foreach inst $new_cells { dict set placed_new [$inst getName] 1 }

for {set round 1} {$round <= 3} {incr round} {
  repair_design_free -slew_margin 20 -cap_margin 20
  set held_nets {}
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set_dont_touch $net
      lappend held_nets $net
    }
  }
  repair_timing -hold -hold_margin 0.05 -skip_cell_moves
  foreach net $held_nets { unset_dont_touch $net }
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $placed_new $name]} { continue }
    if {[[$inst getMaster] getName] in $fill_masters} { continue }
    lappend added $inst
  }
  if {[llength $added] == 0} {
    puts "eco repair: round $round adds no cells"
    break
  }
  set nets {}
  foreach inst $added {
    place_in_fill $inst [centre $inst]
    dict set placed_new [$inst getName] 1
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} { lappend nets $net }
    }
  }
  global_connect
  check_placement -verbose
  puts "eco repair: round $round adds [llength $added] cells"
  foreach inst $added {
    set loads {}
    foreach iterm [[[lindex [lmap it [$inst getITerms] {if {[$it isOutputSignal]} {set it} else continue}] 0] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    puts "eco repair: [$inst getName] [[$inst getMaster] getName] drives [lrange $loads 0 3]"
  }
  reroute $nets $out_dir/eco_drc.rpt
  foreach net $nets { touch $net }
  extract_and_report "repair round $round, extracted"
}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ni $fill_masters} { unset_dont_touch $inst }
}

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

# Rerouted nets can break the antenna rule again
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  set before [llength [$block getInsts]]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $placed_new $name]} { continue }
    if {[[$inst getMaster] getName] in $fill_masters} { continue }
    place_in_fill $inst [centre $inst]
    dict set placed_new [$inst getName] 1
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
  }
  global_connect
  puts "eco antennas: round $round adds [expr {[llength [$block getInsts]] - $before}] diodes"
  reroute $nets $out_dir/eco_drc.rpt
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

file delete $out_dir/final_drc.rpt
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "eco route: [route_violations $out_dir/final_drc.rpt] violations after the check"
puts "eco antennas: [check_antennas] nets"
check_placement -verbose

set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  if {[list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]] ne $state} { incr moved }
}
puts "eco summary: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $removed_fill] fill cells replaced, $moved start cells moved"

set file [open $out_dir/eco_nets.txt w]
foreach net $touched_nets {
  if {![catch {$net getName} name]} { puts $file $name }
}
close $file

write_db  $out_dir/ime.eco.odb
write_def $out_dir/ime.eco.def
extract_and_report "final, extracted"

# ------------------------------------------------------------------------------
#  Placement alone
# ------------------------------------------------------------------------------

# The floorplan check reads unrouted layouts without fill, as the placement
# stage writes them
remove_fillers
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $out_dir/ime.eco.place.def

