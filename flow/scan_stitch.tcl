# ==============================================================================
#  scan_stitch.tcl    Scan chains of ime stitched in placement order
# ==============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8
set chain_file  $::env(BUILD_DIR)/place/scan_chains.txt

source [file join [file dirname [info script]] clock_trace.tcl]

# Positions and distances in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_place {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes the cells that drove a net which has lost all of its loads
proc sweep {net} {
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0} { continue }
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential]} { continue }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend waiting [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
#  Scan flops by domain
# ------------------------------------------------------------------------------

set flops {core_clk {} reg_clk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} { continue }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from $domain"
  }
  dict lappend flops $domain $inst
  if {[string match *.first_stage* [$inst getName]]} { dict set first_stages $inst 1 }
}
set core_flops [dict get $flops core_clk]
set reg_flops  [dict get $flops reg_clk]
set flop_count [expr {[llength $core_flops] + [llength $reg_flops]}]
if {[llength $reg_flops] == 0 || [dict size $first_stages] == 0} {
  error "no register-domain flops or no synchronizer first stages found"
}

# Test time is (longest + 1) x patterns + longest, so every chain gets the
# same count, give or take one flop.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# ------------------------------------------------------------------------------
#  Placement order
# ------------------------------------------------------------------------------

# Strips of 40 um run east and west in turn. Strips follow the rows, so a
# chain never has to cross a macro, which blocks Metal1 to Metal4.
set strip_height [expr {40 * $dbu}]
set keyed {}
foreach inst $core_flops {
  lassign [centre $inst] x y
  set strip [expr {$y / $strip_height}]
  lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# ------------------------------------------------------------------------------
#  Chain with the register domain
# ------------------------------------------------------------------------------

# The register-domain flops head the chain whose stretch of the order lies
# nearest to them. Its core flops start at the one nearest the register
# flops, run to the end of the stretch, and return from there to its start.
set reg_x 0
set reg_y 0
foreach inst $reg_flops {
  lassign [centre $inst] x y
  set reg_x [expr {$reg_x + double($x) / [llength $reg_flops]}]
  set reg_y [expr {$reg_y + double($y) / [llength $reg_flops]}]
}
set anchor 0
set best   {}
for {set index 0} {$index < [llength $order]} {incr index} {
  set gap [distance [centre [lindex $order $index]] [list $reg_x $reg_y]]
  if {$best eq "" || $gap < $best} {
    set best   $gap
    set anchor $index
  }
}

# A stretch is shortened by the register flops, so the anchor may fall just
# past the stretch that is nearest. It then moves to that stretch's end.
set reg_chain -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bounds {}
  set start 0
  for {set other 0} {$other < $chain_count} {incr other} {
    lappend bounds $start
    incr start [expr {[lindex $lengths $other] - ($other == $chain ? [llength $reg_flops] : 0)}]
  }
  lappend bounds $start
  set first [lindex $bounds $chain]
  set last  [expr {[lindex $bounds $chain+1] - 1}]
  set gap   [expr {$anchor < $first ? $first - $anchor : ($anchor > $last ? $anchor - $last : 0)}]
  if {$reg_chain < 0 || $gap < $reg_gap} {
    set reg_chain $chain
    set reg_gap   $gap
    set starts    $bounds
  }
}
set anchor [expr {min(max($anchor, [lindex $starts $reg_chain]), [lindex $starts $reg_chain+1] - 1)}]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $starts $chain]
  set last  [expr {[lindex $starts $chain+1] - 1}]
  if {$chain == $reg_chain} {
    dict set chains $chain [concat [lrange $order $anchor $last] \
      [lreverse [lrange $order $first [expr {$anchor - 1}]]]]
  } else {
    dict set chains $chain [lrange $order $first $last]
  }
}

# The register chain is chain 0, since its scan input is timed against
# reg_clk. The others follow from south to north.
set renamed [dict create 0 [dict get $chains $reg_chain]]
set index 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $reg_chain} {
    dict set renamed $index [dict get $chains $chain]
    incr index
  }
}
set chains    $renamed
set reg_chain 0

# Nearest neighbour from the scan input through the register flops
set reg_order {}
set here      [port_place "scan_in\[$reg_chain\]"]
set remaining $reg_flops
while {[llength $remaining] > 0} {
  set best {}
  foreach inst $remaining {
    set gap [distance [centre $inst] $here]
    if {$best eq "" || $gap < $best} {
      set best    $gap
      set nearest $inst
    }
  }
  lappend reg_order $nearest
  set here [centre $nearest]
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}

# ------------------------------------------------------------------------------
#  Synchronizer first stages
# ------------------------------------------------------------------------------

# A first stage must feed nothing but its second stage when scan_en is low.
# The scan path into SCD is then dead, but a scan output or the lock-up
# latch's D would not be, so no first stage ends a chain or the register part.
proc clear_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $::first_stages [lindex $flops $index]]} { break }
  }
  if {$index < 0} { error "every flop of a chain is a synchronizer first stage" }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

set reg_order [clear_end $reg_order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chains $chain [clear_end [dict get $chains $chain]]
}

# ------------------------------------------------------------------------------
#  Lock-up latch
# ------------------------------------------------------------------------------

# The latch is open while reg_clk is low, so it holds the last register flop's
# data for half a cycle against the skew between the two trees. Its reset is
# tied off.
set last_reg [lindex $reg_order end]
set latch    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_latch]
set tie      [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_latch_tie]
set tie_net  [odb::dbNet_create $block scan_lockup_latch_reset_b]
set latch_q  [odb::dbNet_create $block scan_lockup_latch_q]
[$tie findITerm L_HI] connect $tie_net
[$latch findITerm RESET_B] connect $tie_net
[$latch findITerm GATE_N] connect [[$last_reg findITerm CLK] getNet]
[$latch findITerm D] connect [[$last_reg findITerm Q] getNet]
[$latch findITerm Q] connect $latch_q
lassign [$last_reg getLocation] x y
$latch setLocation $x $y
$tie setLocation $x $y
$latch setPlacementStatus PLACED
$tie setPlacementStatus PLACED

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }

  set members [dict get $chains $chain]
  if {$chain == $reg_chain} {
    foreach inst $reg_order {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }
    set net $latch_q
  }
  foreach inst $members {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # The tie that held the output low in the RTL goes, with its buffers
  set port_net [$out_port getNet]
  set driver   [$port_net getFirstOutput]
  set buffer   NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set buffer  $inst
      set old_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
    } else {
      set old_net [odb::dbNet_create $block scan_out_${chain}_tie]
      $driver disconnect
      $driver connect $old_net
    }
    sweep $old_net
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm X] connect $port_net
    lassign [port_place "scan_out\[$chain\]"] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net

  set head [expr {$chain == $reg_chain ? [lindex $reg_order 0] : [lindex $members 0]}]
  lappend report [list $chain [expr {[llength $members] + ($chain == $reg_chain ? [llength $reg_order] : 0)}] \
    [string map {\\ {}} [$head getName]] [string map {\\ {}} [[lindex $members end] getName]]]
}

# ------------------------------------------------------------------------------
#  Trace and report
# ------------------------------------------------------------------------------

# Each chain is walked again from its scan input through SCD, latch D and
# the output buffer, and every scan flop must be met exactly once.
set met {}
foreach entry $report {
  lassign $entry chain length
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set ended 0
  for {set step 0} {$step <= $length + 2 && !$ended} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ($pin eq "D" && $inst eq $latch)} {
        if {$next ne "NULL"} { error "chain $chain forks at [$net getName]" }
        set next $inst
      } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        foreach port [[[$inst findITerm X] getNet] getBTerms] {
          if {[$port getName] eq "scan_out\[$chain\]"} { set ended 1 }
        }
      }
    }
    if {$ended} { break }
    if {$next eq "NULL"} { error "chain $chain breaks at [$net getName]" }
    if {$next ne $latch} {
      if {[dict exists $met $next]} { error "[$next getName] is in two chains" }
      dict set met $next $chain
      incr count
    }
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended || $count != $length} {
    error "chain $chain traces $count flops, $length planned"
  }
}
if {[dict size $met] != $flop_count} {
  error "[dict size $met] of $flop_count scan flops are in a chain"
}

set longest  [tcl::mathfunc::max {*}[lmap entry $report {lindex $entry 1}]]
set shortest [tcl::mathfunc::min {*}[lmap entry $report {lindex $entry 1}]]
if {$longest - $shortest > 10} {
  error "chain lengths differ by [expr {$longest - $shortest}] flops"
}

file mkdir [file dirname $chain_file]
set file [open $chain_file w]
puts $file "# Scan chains of ime, written by flow/scan_stitch.tcl. Names are the netlist's, unescaped."
puts $file [format "# %-5s %6s  %-60s %s" chain length first last]
foreach entry $report {
  puts $file [format "  %-5s %6s  %-60s %s" {*}$entry]
  puts [format "scan chain %d: %4d flops, %s ... %s" {*}$entry]
}
close $file
puts [format "scan chains: %d flops, longest %d, shortest %d, lock-up latch in chain 0 after %d register flops" \
  $flop_count $longest $shortest [llength $reg_order]]
