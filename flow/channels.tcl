# ==============================================================================
#  channels.tcl    Channel fence upkeep shared by the layout stages
# ==============================================================================

# The placer leaves a few cells that do not serve a pair in its channel or
# over its macros, and legalization would then push them behind a macro, away
# from the pins they talk to. Such cells go to the channel's mouth.
proc pair_reach {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return [expr {[[$inst getMaster] getHeight] + 10 * [$block getDbUnitsPerMicron]}]
    }
  }
}

# Cells that drive a clock stay where the tree builder put them. Sent to the
# mouth, a trunk buffer of core_clk went 432 um off its branch, and the
# registers' arrivals spread from 0.13 to 0.33 ns at the slow corner.
proc drives_clock {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc clear_channels {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set reach  [pair_reach]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x < [$box xMin] || $x >= [$box xMax]
            || $y < [$box yMin] - $reach || $y >= [$box yMax] + $reach} { continue }
        if {[drives_clock $inst]} { continue }
        if {[$box xMax] < $centre} {
          $inst setLocation [$box xMax] [$cell yMin]
        } else {
          $inst setLocation [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]
        }
      }
    }
  }
}

# Repair buffers and tie cells join no fence, and legalization would push
# those of the pair's pins out of the channel, around the macro. A new cell
# that lands in a channel or over its two macros, and shares a net with the
# pair's cells or macros, serves that pair and joins the channel's group.
proc serves {inst group macros} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[$cell getGroup] eq $group || $cell in $macros} { return 1 }
    }
  }
  return 0
}

proc join_channels {placed} {
  set block [ord::get_db_block]
  set reach [pair_reach]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box   [lindex [$region getBoundaries] 0]
    set macros {}
    set candidates {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x < [$box xMin] || $x >= [$box xMax]
          || $y < [$box yMin] - $reach || $y >= [$box yMax] + $reach} { continue }
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      } elseif {![dict exists $placed [$inst getName]] && [$inst getGroup] eq "NULL"} {
        lappend candidates $inst
      }
    }
    # Buffer chains join one link at a time
    set joined 1
    while {$joined} {
      set joined 0
      set waiting {}
      foreach inst $candidates {
        if {[serves $inst $group $macros]} {
          $group addInst $inst
          set joined 1
        } else {
          lappend waiting $inst
        }
      }
      set candidates $waiting
    }
  }
}

# The tree builder will not put a buffer into an exclusive fence, so leaves
# that drive a channel's flops from beyond the macro gave slews of 0.7 ns, and
# repair could not move a gate of a channel's logic to its other end. The
# fences are therefore taken off for the tree and its repair.
proc open_channels {} {
  set block  [ord::get_db_block]
  set saved  {}
  foreach region [$block getRegions] {
    set box     [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    odb::dbRegion_destroy $region
  }
  return $saved
}

# Cells that stand inside a channel after the tree and its repair join its group
proc close_channels {saved} {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry name type box members
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    # Repair may have removed some of the members
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} { $group addInst $inst }
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { $group addInst $inst }
    }
  }
}

# Each tie cell stands beside the one pin that it drives. Legalization left
# the tie of a FIFO macro's BIST data pin beyond the other macro, 240 um of
# wire away, with 0.45 ns of slew against the pin's 0.38, so a tie whose pin
# lies in a channel or on its macros joins the channel's group.
proc place_ties {} {
  set block [ord::get_db_block]
  set reach [pair_reach]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} { continue }
    set loads {}
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
      foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
    }
    if {[llength $loads] != 1} { continue }
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} { continue }
    $inst setLocation $x $y
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x < [$box xMin] || $x > [$box xMax]
          || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} { continue }
      if {[$inst getGroup] eq "NULL"} { [lindex [$region getGroups] 0] addInst $inst }
    }
  }
}
