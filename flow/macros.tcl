# ==============================================================================
#  macros.tcl    Macro banks and channel fences of ime
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set site    [[lindex [$block getRows] 0] getSite]
set site_w  [expr {double([$site getWidth]) / $dbu}]
set row_h   [expr {double([$site getHeight]) / $dbu}]

proc snap {value pitch origin direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

# ------------------------------------------------------------------------------
#  Macros by function
# ------------------------------------------------------------------------------

set macro_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {![regexp {u_(pixel|coefficient|line|fifo)_ram_([0-9])} [$inst getName] -> kind index]} {
    error "macro [$inst getName] belongs to no bank"
  }
  dict set macro_names $kind $index $inst
}
foreach {kind count} {coefficient 4 pixel 4 line 2 fifo 2} {
  if {[dict size [dict get $macro_names $kind]] != $count} {
    error "expected $count $kind macros, found [dict size [dict get $macro_names $kind]]"
  }
}
proc macro {kind index} {
  return [dict get $::macro_names $kind $index]
}

set master  [[macro coefficient 0] getMaster]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]

# Every signal pin of the macro lies on its south edge in R0, so an R0 macro
# faces south and an MX macro faces north.
foreach mpin [$master getMTerms] {
  if {[$mpin getSigType] ne "SIGNAL"} { continue }
  foreach mpin_shape [$mpin getMPins] {
    foreach box [$mpin_shape getGeometry] {
      if {[$box yMin] != 0} {
        error "pin [$mpin getName] of [$master getName] is off the south edge"
      }
    }
  }
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  West bank
# ------------------------------------------------------------------------------

# Four facing pairs share the core height. Each R0 macro keeps its top edge
# within one row of its pair's upper boundary, each MX macro sits on the lower.
set west_order {coefficient 0 coefficient 1 coefficient 2 coefficient 3 pixel 0 pixel 1 pixel 2 pixel 3}
set pair_h     [expr {($core_y2 - $core_y1) / 4}]
set channels   {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [snap [expr {$core_y2 - $pair * $pair_h}] $row_h $core_y1 down]
  set lower [snap [expr {$core_y2 - ($pair + 1) * $pair_h}] $row_h $core_y1 down]
  set north_y [snap [expr {$upper - $macro_h}] $row_h $core_y1 down]
  set south_y $lower
  set north [macro {*}[lrange $west_order [expr {4 * $pair}] [expr {4 * $pair + 1}]]]
  set south [macro {*}[lrange $west_order [expr {4 * $pair + 2}] [expr {4 * $pair + 3}]]]
  place_sram $north $core_x1 $north_y R0
  place_sram $south $core_x1 $south_y MX
  lappend channels [list $north $south $core_x1 [expr {$south_y + $macro_h}] \
    [expr {$core_x1 + $macro_w}] $north_y]
}
set channel_h [expr {$north_y - $south_y - $macro_h}]

# ------------------------------------------------------------------------------
#  East bank
# ------------------------------------------------------------------------------

set east_x [snap [expr {$core_x2 - $macro_w}] $site_w $core_x1 down]

set fifo_north_y [snap [expr {$core_y2 - $macro_h}] $row_h $core_y1 down]
set fifo_south_y [snap [expr {$fifo_north_y - $channel_h - $macro_h}] $row_h $core_y1 down]
place_sram [macro fifo 0] $east_x $fifo_north_y R0
place_sram [macro fifo 1] $east_x $fifo_south_y MX
lappend channels [list [macro fifo 0] [macro fifo 1] $east_x \
  [expr {$fifo_south_y + $macro_h}] [expr {$east_x + $macro_w}] $fifo_north_y]

# The line pair stands on the monitor keep-out at the south-east corner
set line_south_y [snap [expr {$core_y1 + $keepout}] $row_h $core_y1 up]
set line_north_y [snap [expr {$line_south_y + $macro_h + $channel_h}] $row_h $core_y1 up]
place_sram [macro line 1] $east_x $line_south_y MX
place_sram [macro line 0] $east_x $line_north_y R0
lappend channels [list [macro line 0] [macro line 1] $east_x \
  [expr {$line_south_y + $macro_h}] [expr {$east_x + $macro_w}] $line_north_y]

if {$line_north_y + $macro_h >= $fifo_south_y} {
  error "the east bank does not fit: line 0 reaches [expr {$line_north_y + $macro_h}] um"
}

# ------------------------------------------------------------------------------
#  Channel fences
# ------------------------------------------------------------------------------

# A channel is the only way from its pair's pins to the centre, so it is an
# exclusive fence. It holds the pair's wrapper registers and the gates that
# feed only the pair, as long as taking a gate in lets no more nets cross
# the fence's edge than before. A wide select in front of a macro stays
# outside, so only its narrow result enters the channel.
proc loads_inside {cell members} {
  foreach pin [$cell getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
    if {[llength [[$pin getNet] getBTerms]] > 0} { return 0 }
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { return 0 }
    }
  }
  return 1
}

proc inputs_outside {cell members} {
  set count 0
  foreach pin [$cell getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} { continue }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $members [$driver getInst]]} { incr count }
  }
  return $count
}

proc drivers {cell} {
  set cells {}
  foreach pin [$cell getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} { continue }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL"} { lappend cells [$driver getInst] }
  }
  return $cells
}

proc pair_cells {macros} {
  set members {}
  foreach inst $macros {
    dict set members $inst 1
    regsub {u_macro$} [$inst getName] {} wrapper
    foreach cell [$::block getInsts] {
      if {[string first $wrapper [$cell getName]] == 0 && ![[$cell getMaster] isBlock]} {
        dict set members $cell 1
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach cell [dict keys $members] {
      foreach candidate [drivers $cell] {
        if {[dict exists $members $candidate] || ![combinational $candidate]} { continue }
        if {[loads_inside $candidate $members] && [inputs_outside $candidate $members] <= 1} {
          dict set members $candidate 1
          set grown 1
        }
      }
    }
  }
  # A gate with several inputs joins only with the rest of its cone, such as
  # the next-state logic of a collar's address counter, which the rule above
  # leaves outside. Left there, it was placed behind the macro, and its
  # counter missed setup by 1.5 ns after the clock tree.
  foreach cell [dict keys $members] {
    foreach root [drivers $cell] {
      if {[dict exists $members $root] || ![combinational $root]
          || ![loads_inside $root $members]} { continue }
      set cone [fanin_cone $root $members]
      if {[crossings_added $cone $members] <= 0} {
        foreach gate [dict keys $cone] { dict set members $gate 1 }
      }
    }
  }
  # A counter's bits share their decode, so no single bit's cone joins
  # without adding a crossing, and the whole next-state logic stayed outside
  # (R36: a fifo collar's address counter 0.35 ns short at 6.25 ns after
  # placement). The cones of one collar register bus are therefore tried
  # together.
  set buses {}
  foreach cell [dict keys $members] {
    if {![[$cell getMaster] isSequential]} { continue }
    if {![regexp {^(.*\.u_collar\.[a-z_]+)\\?\[[0-9]+\\?\]} [$cell getName] -> bus]} { continue }
    foreach root [drivers $cell] {
      if {[dict exists $members $root] || ![combinational $root]
          || ![loads_inside $root $members]} { continue }
      dict lappend buses $bus $root
    }
  }
  dict for {bus roots} $buses {
    set cone [fanin_cone [lsort -unique $roots] $members]
    if {[crossings_added $cone $members] <= 0} {
      foreach gate [dict keys $cone] { dict set members $gate 1 }
    }
  }
  foreach inst $macros { dict unset members $inst }
  return [dict keys $members]
}

proc combinational {cell} {
  set master [$cell getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# Gates in front of the roots whose loads all lie in the group or the cone
proc fanin_cone {roots members} {
  set cone [dict create]
  foreach root $roots { dict set cone $root 1 }
  set inside [dict merge $members $cone]
  set grown 1
  while {$grown} {
    set grown 0
    foreach cell [dict keys $cone] {
      foreach candidate [drivers $cell] {
        if {[dict exists $inside $candidate] || ![combinational $candidate]} { continue }
        if {[loads_inside $candidate $inside]} {
          dict set cone $candidate 1
          dict set inside $candidate 1
          set grown 1
        }
      }
    }
  }
  return $cone
}

# Change in the number of signal nets that cross the fence's edge
proc crossings_added {cone members} {
  set inside [dict merge $members $cone]
  set nets {}
  foreach cell [dict keys $cone] {
    foreach pin [$cell getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $net 1 }
    }
  }
  set change 0
  foreach net [dict keys $nets] {
    set before_in 0
    set before_out [expr {[llength [$net getBTerms]] > 0}]
    set after_in 0
    set after_out $before_out
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      if {[dict exists $members $cell]} { set before_in 1 } else { set before_out 1 }
      if {[dict exists $inside $cell]} { set after_in 1 } else { set after_out 1 }
    }
    incr change [expr {($after_in && $after_out) - ($before_in && $before_out)}]
  }
  return $change
}

foreach channel $channels {
  lassign $channel north south x1 y1 x2 y2
  regexp {u_([a-z]+_ram_[0-9])} [$north getName] -> north_name
  regexp {u_([a-z]+_ram_[0-9])} [$south getName] -> south_name
  set name   channel_${north_name}_${south_name}
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set cells [pair_cells [list $north $south]]
  foreach cell $cells { $group addInst $cell }
  puts [format "%-40s %8.2f %8.2f %8.2f %8.2f  %5d cells" $name $x1 $y1 $x2 $y2 [llength $cells]]
}

# ------------------------------------------------------------------------------
#  Channel mouths
# ------------------------------------------------------------------------------

# Every wire between a pair and the centre region leaves the channel through
# its mouth. Packed full, the cells there took the tracks that these wires
# need where they turn round the macro corners, so the placer may fill only
# part of the area in front of each mouth.
set mouth_depth   40.0
set mouth_margin  20.0
set mouth_density 40.0
foreach channel $channels {
  lassign $channel north south x1 y1 x2 y2
  if {$x1 <= $core_x1} {
    set box [list $x2 [expr {$y1 - $mouth_margin}] [expr {$x2 + $mouth_depth}] [expr {$y2 + $mouth_margin}]]
  } else {
    set box [list [expr {$x1 - $mouth_depth}] [expr {$y1 - $mouth_margin}] $x1 [expr {$y2 + $mouth_margin}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setMaxDensity $mouth_density
  puts [format "mouth blockage %8.2f %8.2f %8.2f %8.2f  %.0f%%" {*}$box $mouth_density]
}
