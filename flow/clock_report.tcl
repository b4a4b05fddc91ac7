# ==============================================================================
#  clock_report.tcl    Clock insertion delay and port register skew
# ==============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)

# ------------------------------------------------------------------------------
#  Final netlist at one corner
# ------------------------------------------------------------------------------

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

read_verilog $::env(CLOCK_NETLIST)
link_design ime
read_spef $::env(CLOCK_SPEF)

# The port budgets of the constraints count from the mean arrival of the
# built tree, so the tree is marked as built before they are read.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------

# Latency is taken midway between the early and the late arrival, which
# leaves out the 5% derates of the constraints.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

set flop_pin   {}
set flop_clock {}
set macro_pins {}
foreach clock {core_clk reg_clk} {
  set falling [all_registers -clock_pins -fall_clock $clock -edge_triggered]
  if {[llength $falling] > 0} {
    error "$clock: [llength $falling] registers on the falling edge, which this report does not cover"
  }
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      dict lappend macro_pins $clock $pin
    } else {
      dict set flop_pin [get_full_name $cell] $pin
      dict set flop_clock [get_full_name $cell] $clock
    }
  }
}

# ------------------------------------------------------------------------------
#  Port registers
# ------------------------------------------------------------------------------

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk reg_clk}} { lappend inputs $port }
}

set port_flops {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {[dict exists $flop_pin $cell]} { dict set port_flops $cell input }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000] {
  set start [get_property $path startpoint]
  if {[get_property $start direction] eq "input"} continue
  set cell [get_full_name [get_cells -of_objects $start]]
  if {![dict exists $flop_pin $cell]} continue
  if {[dict exists $port_flops $cell] && [dict get $port_flops $cell] ne "output"} {
    dict set port_flops $cell both
  } else {
    dict set port_flops $cell output
  }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

puts [format "%-6s %-9s %-11s %6s %9s %9s %9s %9s" \
  corner clock sinks count "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
foreach clock {core_clk reg_clk} {
  set groups [dict create flops {} macros {} "port flops" {}]
  dict for {cell pin} $flop_pin {
    if {[dict get $flop_clock $cell] ne $clock} continue
    dict lappend groups flops [latency $pin]
    if {[dict exists $port_flops $cell]} { dict lappend groups "port flops" [latency $pin] }
  }
  if {[dict exists $macro_pins $clock]} {
    foreach pin [dict get $macro_pins $clock] { dict lappend groups macros [latency $pin] }
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      puts [format "%-6s %-9s %-11s %6d %9s %9s %9s %9s" $corner $clock $group 0 - - - -]
      continue
    }
    lassign [spread $values] count low mean high
    puts [format "%-6s %-9s %-11s %6d %9.3f %9.3f %9.3f %9.3f" \
      $corner $clock $group $count $low $mean $high [expr {$high - $low}]]
  }
}

set launch 0
set capture 0
foreach role [dict values $port_flops] {
  if {$role ne "input"} { incr launch }
  if {$role ne "output"} { incr capture }
}
puts "port flops at $corner: [dict size $port_flops], of which $launch launch outputs and $capture capture inputs"
puts "clock report done"
