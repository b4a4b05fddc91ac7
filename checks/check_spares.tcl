# ==============================================================================
#  check_spares.tcl    Spare cells and decoupling held to the specification
# ==============================================================================

# Reads SPARES_DEF, a placed or a final layout (SPARES_STAGE = placed or
# final), and for a final layout also GROUTE_DEF, the layout before detailed
# routing. Items (specification, spare cells and decoupling):
#
#   spare clusters      clusters found by name, and how many stand in channels
#   spare mix           each cluster holds the table's cells, no more, no less
#   spare grid          every cell of the function but the clock trees' lies
#                       within 100 um of a cluster's centre
#   spare ties          every spare input is on a tie net of its own cluster,
#                       the tie nets reach nothing else, and every other spare
#                       output is unloaded; the pins that a metal-only change
#                       lists in SPARES_USED (cell, master, pin, net) must be
#                       on exactly the listed nets instead
#   spare channels      a cluster that stands in a channel has every cell in
#                       that channel's group, and no cluster straddles a fence
#   spare keep-outs     no spare cell in the monitor keep-out or a channel mouth
#   spare reach         (final) a core_clk clock leaf, a scan-enable net and a
#                       core reset net with fewer than 8 loads, and a scan link,
#                       each with a pin within 150 um of the cluster's centre,
#                       for each cluster with a register within 100 um
#   decap keep-outs     (final) no decap cell in a channel, a channel mouth, the
#                       monitor keep-out or a spare cluster
#   decap bin fill      (final) decap on at most 80% of the sites of each bin
#                       that were free before it, in the layout before detailed
#                       routing
#   decap places        (final) the same decap cells at the same places and
#                       orientations before detailed routing and in the final
#                       layout
#
# Each item prints PASS or FAIL; the script exits 1 on any FAIL or error.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage    $::env(SPARES_STAGE)
set failures 0
set checked  0

if {$stage ni {placed final}} { error "SPARES_STAGE must be placed or final, not $stage" }

set reach        100.0
set flop_reach   150.0
set fanout_limit 8
set decap_fill   0.80
set bin_sites    84
set bin_rows     10
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set fill_masters  {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set mix {
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1
  sg13g2_sdfrbp_1 2 sg13g2_tielo 1 sg13g2_tiehi 1
}

proc judge {item passed detail} {
  incr ::checked
  if {!$passed} { incr ::failures }
  puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_layout {def} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {![file readable $def]} { error "cannot read $def" }
  read_def $def
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc cluster_of_name {name} {
  if {[regexp {^(spare_c[0-9]+)_} $name -> cluster]} { return $cluster }
  return ""
}

proc cluster_of {inst} {
  return [cluster_of_name [$inst getName]]
}

# Boxes of the layout that keep cells out, in database units: kind x1 y1 x2 y2
proc keepout_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? "mouth" : "keep-out"}]
    lappend boxes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Port behind a net, through buffers and clock gates
source [file join [file dirname [file normalize [info script]]] .. flow clock_trace.tcl]

proc net_port {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { return [clock_port $pin] }
  }
  return none
}

proc net_loads {net} {
  set loads 0
  foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr loads } }
  return $loads
}

if {[catch {

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ------------------------------------------------------------------------------
#  Layout before detailed routing: decap places and bin fill
# ------------------------------------------------------------------------------

if {$stage eq "final"} {
  read_layout $::env(GROUTE_DEF)
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set bin_w  [expr {$bin_sites * $site_w}]
  set bin_h  [expr {$bin_rows * [$site getHeight]}]
  proc bin_key {x y} {
    return [list [expr {($x - [$::core xMin]) / $::bin_w}] [expr {($y - [$::core yMin]) / $::bin_h}]]
  }
  set free  [dict create]
  set decap [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    for {set x [$box xMin]} {$x < [$box xMax]} {} {
      set column [expr {($x - [$core xMin]) / $bin_w}]
      set edge [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_w)}]
      dict incr free [bin_key $x $y] [expr {($edge - $x) / $site_w}]
      set x $edge
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $fill_masters} { continue }
    set box [$inst getBBox]
    set key [bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$master in $decap_masters} {
      dict incr decap $key [expr {[$box getDX] / $site_w}]
      dict set before [$inst getName] [list $master [$box xMin] [$box yMin] [$inst getOrient]]
    } else {
      dict incr free $key [expr {-[$box getDX] / $site_w}]
    }
  }
  set worst 0.0
  set worst_bin {}
  set over 0
  dict for {key sites} $decap {
    set room [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
    set share [expr {$room > 0 ? double($sites) / $room : 1.0}]
    if {$share > $decap_fill + 1e-9} { incr over }
    if {$share > $worst} { set worst $share; set worst_bin $key }
  }
  judge "decap bin fill" [expr {$over == 0 && [dict size $decap] > 0}] \
    [format "%d bins of %d sites x %d rows hold decap, %d over %.0f%% of their free sites; highest %.1f%% (bin %s) before detailed routing" \
      [dict size $decap] $bin_sites $bin_rows $over [expr {100 * $decap_fill}] [expr {100 * $worst}] $worst_bin]
}

# ------------------------------------------------------------------------------
#  The layout judged
# ------------------------------------------------------------------------------

read_layout $::env(SPARES_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clusters [dict create]
set function {}
set decaps   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set cluster [cluster_of $inst]
  if {$cluster ne ""} {
    dict lappend clusters $cluster $inst
  } elseif {[$master getName] in $decap_masters} {
    lappend decaps $inst
  } elseif {[$master getName] ni $fill_masters} {
    lappend function $inst
  }
}

# Cluster boxes (database units) and centres (um)
set cluster_box    [dict create]
set cluster_centre [dict create]
dict for {cluster insts} $clusters {
  set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
  }
  dict set cluster_box $cluster [list $x1 $y1 $x2 $y2]
  dict set cluster_centre $cluster [list [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]]
}

# Channels: region name and box
set channels {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend channels [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
}

proc channel_of {x y} {
  foreach channel $::channels {
    lassign $channel name x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $channel }
  }
  return ""
}

# ---- clusters and mix
set in_channels 0
dict for {cluster box} $cluster_box {
  lassign $box x1 y1 x2 y2
  if {[channel_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] ne ""} { incr in_channels }
}
judge "spare clusters" [expr {[dict size $clusters] > 0}] \
  "[dict size $clusters] clusters, $in_channels of them in channels, [llength $function] cells of the function"

set wrong_mix {}
dict for {cluster insts} $clusters {
  set counts [dict create]
  foreach inst $insts { dict incr counts [[$inst getMaster] getName] }
  set same [expr {[dict size $counts] == [dict size $mix]}]
  dict for {master count} $mix {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} { set same 0 }
  }
  if {!$same} { lappend wrong_mix $cluster }
}
set cells_per_cluster 0
dict for {master count} $mix { incr cells_per_cluster $count }
judge "spare mix" [expr {[dict size $clusters] > 0 && [llength $wrong_mix] == 0}] \
  "[llength $wrong_mix] clusters differ from the table of $cells_per_cluster cells [lrange $wrong_mix 0 4]"

# ---- grid rule
# The tree builder puts trunk buffers in empty areas, and no metal-only
# change is planned on a trunk, so the cells that drive clock nets are left
# out of the rule.
set gridded {}
set trunk 0
foreach inst $function {
  set drives_clock 0
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {$drives_clock} { incr trunk } else { lappend gridded $inst }
}
set worst 0.0
set worst_cell none
foreach inst $gridded {
  set here [centre $inst]
  set nearest 1e18
  dict for {cluster point} $cluster_centre {
    set nearest [expr {min($nearest, [distance $here $point])}]
  }
  if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
}
set far 0
foreach inst $gridded {
  set here [centre $inst]
  set nearest 1e18
  dict for {cluster point} $cluster_centre { set nearest [expr {min($nearest, [distance $here $point])}] }
  if {$nearest > $reach} { incr far }
}
judge "spare grid" [expr {[dict size $clusters] > 0 && $worst <= $reach}] \
  [format "%d of %d cells of the function beyond %.0f um of a cluster's centre; farthest %.1f um, %s; %d clock tree cells apart" \
    $far [llength $gridded] $reach $worst $worst_cell $trunk]

# ---- ties and unloaded outputs
set tie_faults {}
set used_pins  [dict create]
set used_cells [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file readable $::env(SPARES_USED)]} { error "cannot read SPARES_USED $::env(SPARES_USED)" }
  set file [open $::env(SPARES_USED)]
  set lines [split [read $file] \n]
  close $file
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#" || $line eq "cell\tmaster\tpin\tnet"} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "$::env(SPARES_USED):$number: not cell, master, pin and net" }
    lassign $fields cell master pin net
    if {[cluster_of_name $cell] eq ""} { error "$::env(SPARES_USED):$number: $cell is no spare cell" }
    dict set used_pins $cell/$pin $net
    dict set used_cells $cell $master
  }
  if {[dict size $used_pins] == 0} { error "SPARES_USED $::env(SPARES_USED) lists no pin" }
}
dict for {cell master} $used_cells {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    lappend tie_faults "$cell is listed as used but is not in the layout"
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend tie_faults "$cell is listed as a $master but is a [[$inst getMaster] getName]"
  }
}
set accepted 0
dict for {cluster insts} $clusters {
  set tie_nets {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend tie_nets [$pin getNet] }
      }
    }
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} { continue }
      set net [$pin getNet]
      set name "[$inst getName]/[[$pin getMTerm] getName]"
      if {[dict exists $used_pins $name]} {
        set listed [dict get $used_pins $name]
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$actual ne $listed} {
          lappend tie_faults "$name on $actual, listed on $listed"
        } else {
          incr accepted
        }
        dict unset used_pins $name
        continue
      }
      if {[$pin isInputSignal] || [[$pin getMTerm] getIoType] eq "INOUT"} {
        if {$net eq "NULL"} {
          lappend tie_faults "$name floats"
        } elseif {$net ni $tie_nets} {
          lappend tie_faults "$name on [$net getName], no tie of its cluster"
        }
      } elseif {$master ni {sg13g2_tielo sg13g2_tiehi} && $net ne "NULL" && [net_loads $net] > 0} {
        lappend tie_faults "$name drives [$net getName]"
      }
    }
  }
  foreach net $tie_nets {
    foreach pin [$net getITerms] {
      if {[cluster_of [$pin getInst]] ne $cluster} {
        lappend tie_faults "[$net getName] reaches [[$pin getInst] getName]"
      } elseif {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        lappend tie_faults "[$net getName] is driven by [[$pin getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} { lappend tie_faults "[$net getName] reaches a port" }
  }
  if {[llength $tie_nets] != 2} { lappend tie_faults "$cluster has [llength $tie_nets] tie nets" }
}
dict for {name net} $used_pins { lappend tie_faults "$name is listed on $net but is no pin of the layout" }
judge "spare ties" [expr {[dict size $clusters] > 0 && [llength $tie_faults] == 0}] \
  "[llength $tie_faults] faults [lrange $tie_faults 0 2]; $accepted listed pins of [dict size $used_cells] used cells accepted"

# ---- channel membership
set membership {}
dict for {cluster insts} $clusters {
  set places {}
  foreach inst $insts {
    set box [$inst getBBox]
    set channel [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set place [expr {$channel eq "" ? "open" : [lindex $channel 0]}]
    if {$place ni $places} { lappend places $place }
    if {$channel ne "" && [$inst getGroup] ne [lindex $channel 5]} {
      lappend membership "[$inst getName] in [lindex $channel 0] but not in its group"
    }
    if {$channel eq "" && [$inst getGroup] ne "NULL"} {
      lappend membership "[$inst getName] in group [[$inst getGroup] getName] outside it"
    }
  }
  if {[llength $places] > 1} { lappend membership "$cluster straddles [join $places { and }]" }
}
judge "spare channels" [expr {[dict size $clusters] > 0 && [llength $membership] == 0}] \
  "[llength $membership] faults [lrange $membership 0 2]"

# ---- keep-outs
set boxes [keepout_boxes]
set intruders {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    foreach entry $boxes {
      lassign $entry kind x1 y1 x2 y2
      if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { lappend intruders "[$inst getName] in $kind" }
    }
  }
}
judge "spare keep-outs" [expr {[llength $boxes] > 0 && [llength $intruders] == 0}] \
  "[llength $intruders] spare cells in the keep-out or a channel mouth ([llength $boxes] boxes) [lrange $intruders 0 2]"

# ------------------------------------------------------------------------------
#  Final layout only
# ------------------------------------------------------------------------------

if {$stage eq "placed"} {
  puts "SKIP  spare reach                        the clock trees are built after placement; judged on the final layout"
  puts "SKIP  decap keep-outs, bin fill, places  decap is placed at global route; judged on the final layout"
} else {
  # ---- reach of a spare flop: nets with room for one more load, by kind
  set candidates {clock {} enable {} reset {} link {}}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set loads 0
    set kinds {}
    set flop_clock NULL
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} { continue }
      incr loads
      set inst [$pin getInst]
      if {[cluster_of $inst] ne ""} { continue }
      # No Liberty is read, so flops go by their masters' names
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} { continue }
      switch [[$pin getMTerm] getName] {
        CLK     { if {"clock" ni $kinds} { lappend kinds clock } }
        SCE     { if {"enable" ni $kinds} { lappend kinds enable } }
        RESET_B { if {"reset" ni $kinds} { lappend kinds reset }; set flop_clock [$inst findITerm CLK] }
        SCD     { if {"link" ni $kinds} { lappend kinds link } }
      }
    }
    if {[llength $kinds] == 0} { continue }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { continue }
    set points {}
    foreach pin [$net getITerms] { lappend points [centre [$pin getInst]] }
    foreach kind $kinds {
      if {$kind ne "link" && $loads >= $fanout_limit} { continue }
      if {$kind eq "clock" && [net_port $net] ne "core_clk"} { continue }
      if {$kind eq "enable" && [net_port $net] ne "scan_en"} { continue }
      if {$kind eq "reset" && ($flop_clock eq "NULL" || [net_port [$flop_clock getNet]] ne "core_clk")} { continue }
      dict lappend candidates $kind [list [$net getName] $points]
    }
  }
  # A spare flop stands in for or beside a register of the function, so a
  # cluster with no such register within reach is not judged
  set registers {}
  foreach inst $function {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { lappend registers [centre $inst] }
  }
  set unreached {}
  set idle {}
  set farthest {clock 0 enable 0 reset 0 link 0}
  dict for {cluster point} $cluster_centre {
    set serves 0
    foreach register $registers {
      if {[distance $point $register] <= $reach} { set serves 1; break }
    }
    if {!$serves} {
      lappend idle $cluster
      continue
    }
    foreach kind {clock enable reset link} {
      set nearest 1e18
      foreach candidate [dict get $candidates $kind] {
        foreach place [lindex $candidate 1] {
          set nearest [expr {min($nearest, [distance $point $place])}]
        }
      }
      if {$nearest > $flop_reach} { lappend unreached "$cluster $kind" }
      dict set farthest $kind [expr {max([dict get $farthest $kind], min($nearest, 1e6))}]
    }
  }
  judge "spare reach" [expr {[dict size $clusters] > 0 && [llength $unreached] == 0}] \
    [format "%d of %d cluster needs unmet [lrange $unreached 0 19]; %d clusters with no register within %.0f um not judged [lrange $idle 0 9]; core_clk leaves %d, scan-enable nets %d, core reset nets %d with under %d loads; scan links %d" \
      [llength $unreached] [expr {4 * ([dict size $clusters] - [llength $idle])}] [llength $idle] $reach \
      [llength [dict get $candidates clock]] \
      [llength [dict get $candidates enable]] [llength [dict get $candidates reset]] $fanout_limit \
      [llength [dict get $candidates link]]]
  puts [format "      nearest net, farthest of the clusters: clock %.1f um, enable %.1f um, reset %.1f um, link %.1f um" \
    {*}[lmap kind {clock enable reset link} {dict get $farthest $kind}]]

  # ---- decap keep-outs
  set decap_boxes $boxes
  foreach channel $channels { lappend decap_boxes [list channel {*}[lrange $channel 1 4]] }
  dict for {cluster box} $cluster_box { lappend decap_boxes [list "spare cluster" {*}$box] }
  set intruders {}
  set capacitance 0.0
  foreach inst $decaps {
    set capacitance [expr {$capacitance + ([[$inst getMaster] getName] eq "sg13g2_decap_8" ? 35.0 : 17.5)}]
    foreach entry $decap_boxes {
      lassign $entry kind x1 y1 x2 y2
      if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { lappend intruders "[$inst getName] in $kind" }
    }
  }
  judge "decap keep-outs" [expr {[llength $decaps] > 0 && [llength $intruders] == 0}] \
    [format "%d decap cells (about %.3f nF), %d in a channel, mouth, keep-out or spare cluster %s" \
      [llength $decaps] [expr {$capacitance / 1e6}] [llength $intruders] [lrange $intruders 0 2]]

  # ---- decap places
  set moved {}
  set after [dict create]
  foreach inst $decaps {
    set box [$inst getBBox]
    dict set after [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend moved "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend moved "$name from $place to [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} { lappend moved "$name added" }
  }
  judge "decap places" [expr {[dict size $before] > 0 && [llength $moved] == 0}] \
    "[dict size $before] decap cells before detailed routing, [dict size $after] in the final layout, [llength $moved] moved, added or removed [lrange $moved 0 2]"
}

} message]} {
  puts "FAIL  check                               $message"
  exit 1
}

puts [format "%d items, %d failed" $checked $failures]
if {$failures > 0} { exit 1 }
