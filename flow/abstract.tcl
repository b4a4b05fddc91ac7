# ==============================================================================
#  abstract.tcl    Abstract LEF of ime with the monitor corner open
# ==============================================================================

set lef_file  $::env(ABSTRACT_OUT)
set pins_file [file rootname $lef_file].pins.lef
file mkdir [file dirname $lef_file]

read_db $::env(ABSTRACT_DB)

set block [ord::get_db_block]
set top   [$block getName]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2

# The pins are copied in database coordinates, which match the macro's only
# with the die at the origin.
if {$die_x1 != 0 || $die_y1 != 0} {
  error "abstract: the die starts at $die_x1 $die_y1, not at the origin"
}

proc um {value} {
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {}]
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return "     RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

proc shapes_of {shapes name} {
  if {[dict exists $shapes $name]} { return [dict get $shapes $name] }
  return {}
}

proc clip {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [list [expr {max($x1, $u1)}] [expr {max($y1, $v1)}] [expr {min($x2, $u2)}] [expr {min($y2, $v2)}]]
}

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------

# The floorplan's only hard placement blockage is the monitor keep-out. The
# layers that it obstructs for routing are the ones the chip gets there.
# Partial blockages in front of the channel mouths play no part.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} { lappend blockages $blockage }
}
if {[llength $blockages] != 1} {
  error "abstract: expected one placement blockage, found [llength $blockages]"
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign $keepout ko_x1 ko_y1 ko_x2 ko_y2
if {$ko_x2 != $die_x2 || $ko_y1 != $die_y1} {
  error "abstract: the placement blockage $keepout is not at the south-east corner"
}

set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend open_layers [[$box getTechLayer] getName]
  }
}
if {$open_layers eq {}} {
  error "abstract: no routing obstruction covers the keep-out"
}

# L-shaped footprint, north band and south-west part
set footprint [list \
  [list $die_x1 $ko_y2 $die_x2 $die_y2] \
  [list $die_x1 $die_y1 $ko_x1 $ko_y2]]

# ------------------------------------------------------------------------------
#  Cells and signal wires
# ------------------------------------------------------------------------------

# Only the supply grid is traced shape by shape below, so every other shape
# must stay inside the footprint.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[overlaps $bounds $keepout]} { error "abstract: [$inst getName] lies in the keep-out" }
}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { continue }
  set box [$wire getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < $die_x1 || [$box yMin] < $die_y1 || [$box xMax] > $die_x2 || [$box yMax] > $die_y2} {
    error "abstract: the wires of [$net getName] leave the footprint"
  }

  # A net that runs round the keep-out corner spans it without a shape inside
  if {![overlaps $bounds $keepout]} { continue }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} {
      error "abstract: the wires of [$net getName] enter the keep-out"
    }
  }
}

# ------------------------------------------------------------------------------
#  Supply grid shapes
# ------------------------------------------------------------------------------

# Straps that cross the keep-out on a layer left closed there are kept as
# drawn, and so are the parts of via stacks and rails that reach past the
# outline.
set keepout_shapes [dict create]
set outer_shapes   [dict create]

proc add_grid_shape {layer bounds} {
  global keepout open_layers keepout_shapes outer_shapes die_x1 die_y1 die_x2 die_y2
  if {[$layer getType] ne "ROUTING"} { return }
  set name [$layer getName]
  lassign $bounds x1 y1 x2 y2
  if {[overlaps $bounds $keepout]} {
    if {$name in $open_layers} { error "abstract: a $name grid shape $bounds lies in the keep-out" }
    dict lappend keepout_shapes $name [clip $bounds $keepout]
  }
  set pieces {}
  if {$y1 < $die_y1} { lappend pieces [list $x1 $y1 $x2 $die_y1] }
  if {$y2 > $die_y2} { lappend pieces [list $x1 $die_y2 $x2 $y2] }
  if {$x1 < $die_x1} { lappend pieces [list $x1 [expr {max($y1, $die_y1)}] $die_x1 [expr {min($y2, $die_y2)}]] }
  if {$x2 > $die_x2} { lappend pieces [list $die_x2 [expr {max($y1, $die_y1)}] $x2 [expr {min($y2, $die_y2)}]] }
  foreach piece $pieces { dict lappend outer_shapes $name $piece }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        add_grid_shape [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL" || $via eq ""} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} { continue }
        add_grid_shape $layer [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
          [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# The pins and their antenna figures come from the tool's abstract. Its
# obstructions are dropped: they merge the straps and close the keep-out.
write_abstract_lef $pins_file
set channel [open $pins_file]
set tool_lines [split [string trimright [read $channel] \n] \n]
close $channel

set macro_at [lsearch -exact $tool_lines "MACRO $top"]
set pin_at   [lsearch -regexp $tool_lines {^  PIN }]
set obs_at   [lsearch -exact $tool_lines "  OBS"]
set end_at   [lsearch -exact $tool_lines "END $top"]
if {$macro_at < 0 || $pin_at < 0 || $end_at < 0 || $obs_at >= $end_at} {
  error "abstract: $pins_file does not have the expected MACRO, PIN and END lines"
}
if {$obs_at < 0} { set obs_at $end_at }
foreach line [lrange $tool_lines [expr {$macro_at + 1}] [expr {$pin_at - 1}]] {
  if {![regexp {^  (FOREIGN|CLASS|SIZE) } $line]} {
    error "abstract: unexpected line in the macro header of $pins_file: $line"
  }
}

# Routing layers in use, as the tool lists them
set used_layers {}
foreach line [lrange $tool_lines $obs_at $end_at] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} { lappend used_layers $name }
}
foreach name [dict keys $keepout_shapes] {
  if {$name ni $used_layers} { lappend used_layers $name }
}

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

set lines [lrange $tool_lines 0 $macro_at]
lappend lines \
  "  CLASS BLOCK ;" \
  "  FOREIGN $top 0 0 ;" \
  "  ORIGIN 0 0 ;" \
  "  SIZE [um [expr {$die_x2 - $die_x1}]] BY [um [expr {$die_y2 - $die_y1}]] ;" \
  "  SYMMETRY X Y ;"
lappend lines {*}[lrange $tool_lines $pin_at [expr {$obs_at - 1}]]

lappend lines "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {$name ni $used_layers} { continue }
  lappend lines "    LAYER $name ;"
  foreach box [concat $footprint [shapes_of $keepout_shapes $name] \
      [lsort -unique [shapes_of $outer_shapes $name]]] {
    lappend lines [rect_line $box]
  }
}

# The footprint for the chip's placer, as one rectilinear polygon
lappend lines "    LAYER OVERLAP ;" \
  "     POLYGON  [um $die_x1] [um $die_y1]  [um $ko_x1] [um $die_y1]  [um $ko_x1] [um $ko_y2]  [um $die_x2] [um $ko_y2]  [um $die_x2] [um $die_y2]  [um $die_x1] [um $die_y2] ;" \
  "  END" \
  "END $top" \
  "END LIBRARY"

set channel [open $lef_file w]
puts $channel [join $lines \n]
close $channel
file delete $pins_file

puts "abstract $lef_file: [llength [$block getBTerms]] pins, keep-out [lmap value $keepout {um $value}] open on [join $open_layers {, }]"
foreach name [dict keys $keepout_shapes] {
  puts "abstract keep-out keeps [llength [dict get $keepout_shapes $name]] $name grid shapes"
}
