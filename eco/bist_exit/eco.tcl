# ==============================================================================
#  eco.tcl    Stream ready held during BIST, by spare cells
# ==============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set base_dir $::env(BASE_DIR)
set out_dir  $::env(BUILD_DIR)/eco
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

read_db $base_dir/eco/ime.eco.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
#  Helpers
# ------------------------------------------------------------------------------

set top_layer Metal4

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routing layers of a net's wire, vias counted by both their metals
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  set names  {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      lappend names [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend names [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $names]
  return [lsort -command {apply {{a b} {
    expr {[[$::tech findLayer $a] getRoutingLevel] - [[$::tech findLayer $b] getRoutingLevel]}
  }}} $layers]
}

proc highest {layers} {
  return [expr {[llength $layers] ? [lindex $layers end] : "none"}]
}

proc level {layer} {
  if {$layer eq "none"} { return 0 }
  return [[$::tech findLayer $layer] getRoutingLevel]
}

proc input_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend pins $pin }
  }
  return $pins
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc nearest_pin {net point} {
  set nearest 1e18
  foreach pin [$net getITerms] {
    set nearest [expr {min($nearest, [manhattan $point [centre [$pin getInst]]])}]
  }
  return $nearest
}

# ------------------------------------------------------------------------------
#  Register and its data net
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_input.s_axis_tready$_DFF*} [$inst getName]]
      && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} { error "eco: [llength $registers] tready registers found, not one" }
set register [lindex $registers 0]
set register_at [centre $register]
set data_pin [$register findITerm D]
set old_data [$data_pin getNet]
if {$old_data eq "NULL"} { error "eco: [$register getName]/D is on no net" }
set old_driver [$old_data getFirstOutput]
puts [format "eco: register %s (%s) at (%.2f, %.2f)" [$register getName] [[$register getMaster] getName] {*}$register_at]
puts [format "eco: data net %s, driver %s, %d loads, wiring %s" [$old_data getName] \
  [expr {$old_driver eq "NULL" ? "none" : [pin_name $old_driver]}] [llength [input_pins $old_data]] [wire_layers $old_data]]
foreach pin [input_pins $old_data] { puts "eco:   load [pin_name $pin]" }

# ------------------------------------------------------------------------------
#  Enable tree
# ------------------------------------------------------------------------------

set sources {}
foreach inst [$block getInsts] {
  if {[string match {u_bist.bist_clock_enable$_DFF*} [$inst getName]]} { lappend sources $inst }
}
if {[llength $sources] != 1} { error "eco: [llength $sources] bist_clock_enable registers found, not one" }
set source [lindex $sources 0]
set root [[$source findITerm Q] getNet]

# The enable is set by reset, and synthesis maps such a register to a flop
# that resets to 0 and stores the complement, with inverters on both sides.
set resets_to_one [string match {*$_DFF_PP1_} [$source getName]]
set cell_resets   [expr {[$source findITerm RESET_B] ne "NULL"}]
set root_polarity [expr {$resets_to_one && $cell_resets ? 0 : 1}]
puts "eco: enable register [$source getName] ([[$source getMaster] getName]), Q on [$root getName],\
  [expr {$root_polarity ? "true" : "inverted"}]"

# The tree holds the repair's buffers and inverters. Cells named by
# synthesis (_N_) are logic of the function, and end the tree.
proc tree_cell {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
                && ![regexp {^_[0-9]+_$} [$inst getName]]}]
}

set tree  {}
set sinks {}
set queue [list $root $root_polarity]
while {[llength $queue] > 0} {
  set queue [lassign $queue net polarity]
  lappend tree [list $net $polarity]
  foreach pin [input_pins $net] {
    set inst [$pin getInst]
    if {![tree_cell $inst]} {
      lappend sinks $pin
      continue
    }
    set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet] [expr {$flip ? 1 - $polarity : $polarity}]
      }
    }
  }
}
puts "eco: enable tree of [llength $tree] nets reaches [llength $sinks] loads"
foreach pin $sinks { puts "eco:   load [pin_name $pin]" }

# ------------------------------------------------------------------------------
#  Tap
# ------------------------------------------------------------------------------

# One more input must keep the net within Liberty's fanout limit of 8, and
# its old wiring must lie on the layers that the change may touch.
set fanout_room 7
set taps {}
puts [format "eco: %-12s %-8s %5s  %-10s %9s  %s" net polarity loads top um verdict]
foreach entry $tree {
  lassign $entry net polarity
  set loads    [llength [input_pins $net]]
  set top      [highest [wire_layers $net]]
  set distance [nearest_pin $net $register_at]
  set verdict  eligible
  if {$loads > $fanout_room} {
    set verdict "too many loads"
  } elseif {[level $top] > [level $top_layer]} {
    set verdict "wired above $top_layer"
  } else {
    lappend taps [list $net $distance [level $top] $polarity]
  }
  puts [format "eco: %-12s %-8s %5d  %-10s %9.1f  %s" [$net getName] \
    [expr {$polarity ? "true" : "inverted"}] $loads $top $distance $verdict]
}
if {[llength $taps] == 0} { error "eco: no net of the enable tree can take the tap" }
lassign [lindex [lsort -real -index 1 [lsort -integer -index 2 $taps]] 0] tap - - tap_polarity
puts "eco: tap net [$tap getName], [expr {$tap_polarity ? "true" : "inverted"}]"

# ------------------------------------------------------------------------------
#  Spare cluster
# ------------------------------------------------------------------------------

# A spare is free while its inputs stay on its own cluster's tie nets and its
# output drives nothing.
proc spare_free {inst cluster} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} { continue }
    set net [$pin getNet]
    if {[$pin isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni [list ${cluster}_tie_lo ${cluster}_tie_hi]} { return 0 }
    } elseif {$net ne "NULL" && [llength [input_pins $net]] > 0} {
      return 0
    }
  }
  return 1
}

# Of the free spares of a master, the one nearest the register, since both
# new wires of the data path run to and from it
proc free_spare {cluster master {taken {}}} {
  set best NULL
  set nearest 1e18
  foreach inst [dict get $::clusters $cluster] {
    if {[[$inst getMaster] getName] ne $master || $inst in $taken || ![spare_free $inst $cluster]} { continue }
    set distance [manhattan [centre $inst] $::register_at]
    if {$distance < $nearest} { set best $inst; set nearest $distance }
  }
  return $best
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}

# Tie nets on the inputs of the given spares
proc tie_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $nets} { lappend nets [$pin getNet] }
    }
  }
  return $nets
}

# The inverter joins the old data net and the NOR gate joins the tap and
# the register, so the cost adds the distances to all three.
set candidates {}
dict for {cluster insts} $clusters {
  set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
  }
  set point [list [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]]
  set to_data     [nearest_pin $old_data $point]
  set to_register [manhattan $point $register_at]
  set to_tap      [nearest_pin $tap $point]
  lappend candidates [list $cluster [expr {$to_data + $to_register + $to_tap}] $to_data $to_register $to_tap {*}$point]
}
set candidates [lsort -real -index 1 $candidates]

set chosen {}
puts [format "eco: %-10s %9s %9s %9s %9s  %-18s  %s" cluster cost "data net" register tap "centre" verdict]
foreach candidate [lrange $candidates 0 7] {
  lassign $candidate cluster cost to_data to_register to_tap x y
  set inverter [free_spare $cluster sg13g2_inv_1]
  set nor      [free_spare $cluster sg13g2_nor2_1]
  set enable_inverter [expr {$tap_polarity ? "" : [free_spare $cluster sg13g2_inv_1 [list $inverter]]}]
  if {$inverter eq "NULL" || $nor eq "NULL" || $enable_inverter eq "NULL"} {
    set verdict "no free inv_1 and nor2_1"
  } else {
    set ties [tie_nets [list $inverter $nor {*}$enable_inverter]]
    set tie_top none
    foreach net $ties {
      set top [highest [wire_layers $net]]
      if {[level $top] > [level $tie_top]} { set tie_top $top }
    }
    if {[level $tie_top] > [level $top_layer]} {
      set verdict "tie net wired on $tie_top"
    } else {
      set verdict "free, tie nets up to $tie_top"
      if {$chosen eq {}} { set chosen [list $cluster $inverter $nor $ties $enable_inverter] }
    }
  }
  puts [format "eco: %-10s %9.1f %9.1f %9.1f %9.1f  (%7.2f, %7.2f)  %s" $cluster $cost $to_data $to_register $to_tap $x $y $verdict]
}
if {$chosen eq {}} { error "eco: no cluster near the register has a free inv_1 and nor2_1" }
lassign $chosen cluster inverter nor ties enable_inverter
puts "eco: cluster $cluster, [$inverter getName] and [$nor getName][expr {$enable_inverter eq "" ? "" : ", enable through [$enable_inverter getName]"}]"

# ------------------------------------------------------------------------------
#  Old wiring of the nets to reroute
# ------------------------------------------------------------------------------

set old_wiring [dict create]
foreach net [list $old_data $tap {*}$ties] {
  set layers [wire_layers $net]
  dict set old_wiring [$net getName] $layers
  puts "eco: old wiring of [$net getName]: $layers"
  if {[level [highest $layers]] > [level $top_layer]} {
    error "eco: [$net getName] is wired above $top_layer, so its reroute would change frozen masks"
  }
}

# ------------------------------------------------------------------------------
#  Connectivity
# ------------------------------------------------------------------------------

# D_new = NOR(NOT D_old, enable) = D_old AND NOT enable. The data takes
# input B, whose rising arc in Liberty is the faster one, because the data
# path sets the register's setup slack. A tap on the complement reaches the
# NOR gate through the cluster's second inverter.
set inverted_data [odb::dbNet_create $block eco_bist_exit_data_inverted]
set new_data      [odb::dbNet_create $block eco_bist_exit_data]
$inverted_data setSigType SIGNAL
$new_data      setSigType SIGNAL
set enable_net $tap
if {$enable_inverter ne ""} {
  set enable_net [odb::dbNet_create $block eco_bist_exit_enable]
  $enable_net setSigType SIGNAL
}
set used [list $inverter $nor {*}$enable_inverter]

# The spares and their tie nets are dont_touch, which blocks the edit, so
# the mark is lifted for it and set again after.
foreach object [list {*}$used {*}$ties] { $object setDoNotTouch 0 }
foreach pin [list [$inverter findITerm A] [$nor findITerm A] [$nor findITerm B] $data_pin] {
  $pin disconnect
}
[$inverter findITerm A] connect $old_data
[$inverter findITerm Y] connect $inverted_data
[$nor findITerm B] connect $inverted_data
[$nor findITerm A] connect $enable_net
[$nor findITerm Y] connect $new_data
$data_pin connect $new_data
if {$enable_inverter ne ""} {
  [$enable_inverter findITerm A] disconnect
  [$enable_inverter findITerm A] connect $tap
  [$enable_inverter findITerm Y] connect $enable_net
}
foreach object [list {*}$used {*}$ties] { $object setDoNotTouch 1 }

set rerouted [list $old_data $tap {*}$ties $inverted_data $new_data]
if {$enable_inverter ne ""} { lappend rerouted $enable_net }
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set spares_used [open $out_dir/spares_used.tsv w]
puts $spares_used "# Generated by eco/bist_exit/eco.tcl: spare pins taken by the ECO"
puts $spares_used "cell\tmaster\tpin\tnet"
foreach inst $used {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} { continue }
    puts $spares_used "[$inst getName]\t[[$inst getMaster] getName]\t[[$pin getMTerm] getName]\t[[$pin getNet] getName]"
  }
}
close $spares_used

set rerouted_names [lmap net $rerouted {$net getName}]
set touched [open $out_dir/touched_nets.txt w]
puts $touched [join $rerouted_names \n]
close $touched

foreach net $rerouted {
  puts "eco: touched [$net getName]: [lmap pin [$net getITerms] {pin_name $pin}]"
}

write_def $out_dir/ime.patched.def

# ------------------------------------------------------------------------------
#  Route with every other net held
# ------------------------------------------------------------------------------

# The router moves neighbours and clock trunks even where their wires are
# FIXED or dont_touch, and a routed database crashed the session. The nets
# are therefore routed in a session of their own, from the patched DEF, with
# every other net held as special wiring.
set route_log $out_dir/route_held.log
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set status [catch {
  exec [info nameofexecutable] -threads $threads -exit $eco_dir/route_held.tcl >& $route_log
} message]
if {$status} { error "eco: the held-net route failed, see $route_log: $message" }

# Overflow is the last column of each congestion report's total line
set file [open $route_log]
set text [read $file]
close $file
set overflows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $text]
if {[llength $overflows] != 4} { error "eco: $route_log holds [expr {[llength $overflows] / 2}] congestion reports, not two" }
if {![regexp -line {^route_held: detailed route violations: (\d+)$} $text -> route_violations]} {
  error "eco: $route_log gives no violation count"
}
puts "eco: global route overflow at the start [lindex $overflows 1], at the end [lindex $overflows 3]"
puts "eco: detailed route violations: $route_violations"

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $eco_dir/splice.py $out_dir/ime.patched.def $out_dir/ime.held_route.def \
  $out_dir/touched_nets.txt $out_dir/ime.spliced.def >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
#  Database of the ECO
# ------------------------------------------------------------------------------

# Marks that DEF does not carry are taken over from the base database
set kept_cells {}
set kept_nets  {}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend kept_cells [$inst getName] } }
foreach net  [$block getNets]  { if {[$net isDoNotTouch]}  { lappend kept_nets  [$net getName] } }

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out_dir/ime.spliced.def
set block [ord::get_db_block]
if {[info procs design_settings] ne ""} { design_settings }
foreach name $kept_cells { [$block findInst $name] setDoNotTouch 1 }
foreach name $kept_nets  { [$block findNet $name] setDoNotTouch 1 }

set report [open $out_dir/nets_rerouted.txt w]
puts $report "# Generated by eco/bist_exit/eco.tcl: nets routed again, old and new wiring"
puts $report "net\told\tnew"
foreach name $rerouted_names {
  set layers [wire_layers [$block findNet $name]]
  set old [expr {[dict exists $old_wiring $name] ? [join [dict get $old_wiring $name] ,] : "new"}]
  puts $report "$name\t$old\t[join $layers ,]"
  puts "eco: rerouted $name: old $old, new [join $layers ,]"
  if {[level [highest $layers]] > [level $top_layer]} { error "eco: $name was routed above $top_layer" }
}
close $report

file delete $out_dir/final_drc.rpt
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set file [open $out_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: route violations on the spliced layout: $violations"
if {$violations > 0} { error "eco: the spliced layout has $violations route violations" }
check_placement -verbose

write_db $out_dir/ime.eco.odb
