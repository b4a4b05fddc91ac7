# ==============================================================================
#  place.tcl    Global and detailed placement of ime with reports
# ==============================================================================

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram    RM_IHPSG13_2P_256x32_c2_bm_bist
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir

read_db      $::env(BUILD_DIR)/pdn/ime.pdn.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# A name in the constraints that matches nothing is only a warning to the
# timer, and the constraint then silently covers less. Stop on it instead.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $sdc_log]
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] names in $::env(SDC_FILE) match nothing"
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal1-Metal5

utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp -line {unconstrained endpoint} $setup_log]} {
  error "check_setup finds unconstrained endpoints"
}

# ------------------------------------------------------------------------------
#  Channel fences
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# Cells that exist before placement, as against buffers of the repairs
set placed {}
foreach inst [[ord::get_db_block] getInsts] { dict set placed [$inst getName] 1 }

global_placement -timing_driven -density 0.60
join_channels $placed
clear_channels

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
join_channels $placed
clear_channels
detailed_placement

# Legalization lengthens some repaired nets, so repair once more
estimate_parasitics -placement
repair_design
join_channels $placed
clear_channels

# ------------------------------------------------------------------------------
#  Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Slow corner, with the 5% derates of the constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db      $out_dir/ime.place.odb
write_def     $out_dir/ime.place.def
write_verilog $out_dir/ime.place.v
