# ==============================================================================
#  cts.tcl    Clock trees and timing repair of ime
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set out_dir  $::env(BUILD_DIR)/cts
file mkdir $out_dir

array set tool_options {tree {}}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# ------------------------------------------------------------------------------
#  Corners and design
# ------------------------------------------------------------------------------

source $flow_dir/scenes.tcl
source $flow_dir/channels.tcl

read_corners
read_db $::env(BUILD_DIR)/place/ime.place.odb
if {[info procs design_settings] ne ""} { design_settings }
add_mode func
source $flow_dir/parasitics.tcl

set placed {}
foreach inst [[ord::get_db_block] getInsts] { dict set placed [$inst getName] 1 }

# ------------------------------------------------------------------------------
#  Macro clock advance
# ------------------------------------------------------------------------------

# At placement (ideal clocks) 297 macro inputs missed hold by up to 0.61 ns,
# while the macro write paths kept 1.0 ns. The macros are therefore clocked
# 0.9 ns ahead of the logic at the slow corner, which the read paths gain.
# The tree builder builds this latency as skew and then drops it.
set macros       [get_cells -hierarchical -filter "ref_name == $sram"]
set macro_clocks [get_pins -of_objects $macros -filter "direction == input && name =~ *CLK"]
set_clock_latency -0.9 $macro_clocks

# ------------------------------------------------------------------------------
#  Clock trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the leaves too. They are built with
# seven sinks, so that a spare flop can join the nearest leaf by metal alone.
set channels [open_channels]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 7 {*}$tool_options(tree)

# A gated clock of a few flops can be left without a buffer of its own
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set net [[$gate findITerm GCLK] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name [$gate getName]_tree -net_name [$net getName]_tree
      break
    }
  }
}

# ------------------------------------------------------------------------------
#  Register clock insertion
# ------------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late
proc clock_arrival {clock pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Arrivals at a clock's registers, macros aside
proc register_arrivals {clock scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    lappend arrivals [clock_arrival $clock $pin $scene]
  }
  return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Shift runs both clocks in phase from one source, and the tree of reg_clk
# ended 1.2 to 1.4 ns before that of core_clk. Hold repair then put delay
# cells on the register-port words into the core (six on the held write flag
# into u_registers.u_file.threshold_diag in run R31), which took up to 3.7 ns
# of the crossings' one-period bound in func. A chain of
# sg13g2_buf_4, a cell of the core tree, at the root of reg_clk gives it the
# core tree's mean insertion delay at the slow corner, to half a buffer. Its
# delay scales with the corner as the core tree's does.
set insertion_target [mean [register_arrivals core_clk func_slow]]
set insertion_start  [mean [register_arrivals reg_clk func_slow]]
set insertion        $insertion_start
set insertion_step   0.0
set insertion_chain  {}
set root_net         [[[$block findBTerm reg_clk] getNet] getName]
while {$insertion_target - $insertion > $insertion_step / 2} {
  lappend insertion_chain [insert_buffer -net $root_net -buffer_cell sg13g2_buf_4 \
    -buffer_name reg_clk_insertion -net_name reg_clk_insertion]
  estimate_parasitics -placement
  set last           $insertion
  set insertion      [mean [register_arrivals reg_clk func_slow]]
  set insertion_step [expr {$insertion - $last}]
  if {$insertion_step <= 0} { error "reg_clk insertion: a buffer at the root added no delay" }
}
# Repair would size or remove the chain as a plain buffer string
set_dont_touch $insertion_chain
puts [format "reg_clk insertion: %d sg13g2_buf_4 at the root, %.3f to %.3f ns against %.3f ns (slow)" \
  [llength $insertion_chain] $insertion_start $insertion $insertion_target]

# ------------------------------------------------------------------------------
#  Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival at the registers. Scan
# capture and shift are repaired too: capture times the reset port straight
# into every register, and shift times the register-port words into the core
# as within one clock.
set ::clock_tree_built 1
foreach mode {func capture shift} { add_mode $mode }
source $flow_dir/parasitics.tcl
estimate_parasitics -placement

# Insertion and skew of both trees at the registers, and the macro advance
proc report_trees {stage} {
  set macros       [get_cells -hierarchical -filter "ref_name == $::sram"]
  set macro_clocks [get_pins -of_objects $macros -filter "direction == input && name =~ *CLK"]
  foreach corner {slow fast} {
    set line "clock arrival $stage $corner:"
    foreach clock {core_clk reg_clk} {
      set arrivals [register_arrivals $clock func_$corner]
      set first    [tcl::mathfunc::min {*}$arrivals]
      set last     [tcl::mathfunc::max {*}$arrivals]
      append line [format " %s %.3f ns (%.3f to %.3f, skew %.3f)," \
        $clock [mean $arrivals] $first $last [expr {$last - $first}]]
    }
    set arrivals [lmap pin $macro_clocks {clock_arrival core_clk $pin func_$corner}]
    puts [format "%s macros %.3f to %.3f ns" $line \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
report_trees built

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

# The reset tree came out of placement as strings of sg13g2_buf_1 with slews
# of 1.8 ns, inside Liberty's 2.5 ns, and missed recovery at the west collars
# by 1.1 ns, which setup repair did not mend. A 1 ns slew limit cures it.
repair_design_free -slew_margin 60 -cap_margin 20

# Setup and hold in every mode at both corners. On the R07 layout the
# placement estimates read setup a little better than sign-off, which turns
# into about 0.2 ns of pessimism at global route, and hold within 0.03 ns
# (one standard deviation) but for two scan hops, which global-route repair
# sees.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.06

close_channels $channels
join_channels $placed
clear_channels
detailed_placement

# Legalization inside the closed fences lengthens some repaired nets, so
# repair once more
estimate_parasitics -placement
repair_design_free -slew_margin 60 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.06
place_ties
join_channels $placed
clear_channels
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_trees repaired
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db      $out_dir/ime.cts.odb
write_def     $out_dir/ime.cts.def
write_verilog $out_dir/ime.cts.v
