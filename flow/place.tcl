# ==============================================================================
#  place.tcl    Global and detailed placement of ime with reports
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram    RM_IHPSG13_2P_256x32_c2_bm_bist
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

read_db      $::env(BUILD_DIR)/pdn/ime.pdn.odb
if {[info procs design_settings] ne ""} { design_settings }
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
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

source $flow_dir/parasitics.tcl
set_routing_layers -signal Metal1-Metal5

utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp -line {unconstrained endpoint} $setup_log]} {
  error "check_setup finds unconstrained endpoints"
}

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

source $flow_dir/channels.tcl

# Cells that exist before placement, as against buffers of the repairs
set placed {}
foreach inst [[ord::get_db_block] getInsts] { dict set placed [$inst getName] 1 }

global_placement -timing_driven -density 0.60
join_channels $placed
clear_channels

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

# After the stitch, so that the spare flops stay off the chains
source $flow_dir/spares.tcl

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------

# Every port gets a buffer of its own. buffer_ports passes over inputs under
# case analysis, so test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Setup repair at 6.25 ns took out five of the decoder stream's input
# buffers, and sign-off then found those ports wired straight into logic
# (R36). The port buffers are therefore kept from every repair.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} { lappend port_buffers [[$pin getInst] getName] }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

# The decoder stream enters at the west ends of two channels, 700 um from the
# centre. Pushed out of the fence, its buffers left that wire on their gates
# alone, and 39 inputs broke the antenna rule on Metal5. A buffer whose pin
# opens into a channel therefore joins the channel's group beside its pin.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$port getBPins]] == 0} { continue }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set pin    [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
    [lindex [$region getGroups] 0] addInst $buffer
    set width [[$buffer getBBox] getDX]
    $buffer setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}] $y
  }
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# scan_en and test_mode are constant in every mode, so the timer gives their
# trees no slew and repair leaves them alone, while sign-off holds their pins
# to Liberty's limits. Design repair runs with them free.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_design
join_channels $placed
clear_channels
detailed_placement

# Legalization lengthens some repaired nets, so repair once more, and mend
# the paths that the weak cells of synthesis leave long (slow corner, ideal
# clocks). The fences are off for it, since a collar's compare logic lies
# on both sides of its channel's edge.
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FILE)
set channels [open_channels]
repair_timing -setup
close_channels $channels
join_channels $placed
clear_channels
detailed_placement

# ------------------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------------------

# Each clock gate stands at the centroid of the registers that it clocks, so
# that the tree grows every gated branch from inside its bank and the ungated
# tree reaches the bank with one pin. The setup repair below then sees the
# enable wire at its new length. A gate whose bank lies in a channel joins
# the channel's group, or legalization would push it out round the macro.
proc clock_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set master [[$load getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend sinks $load
      continue
    }
    foreach pin [[$load getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$pin getNet]] }
    }
  }
  return $sinks
}

set gates_moved 0
set gate_travel 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} { continue }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} { continue }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set box [$gate getBBox]
  set gate_travel [expr {$gate_travel + abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  incr gates_moved
  if {[$gate getGroup] ne "NULL"} { [$gate getGroup] removeInst $gate }
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      [lindex [$region getGroups] 0] addInst $gate
    }
  }
}
puts [format "clock gates: %d placed at their banks, %.0f um moved in all" $gates_moved \
  [expr {double($gate_travel) / [$block getDbUnitsPerMicron]}]]
detailed_placement

# Gates of a collar's compare logic that stand outside its group go to the
# channel's mouth, away from both ends of their paths, so repair once more
# with the fences closed. The margin covers the placement estimate, which
# read the median endpoint of R07's routed netlist 0.055 ns better than
# sign-off, and more where wires detour round the macros.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
place_ties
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
