# ==============================================================================
#  slack.tcl    Slack of the stream ready path at one corner
# ==============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SLACK_CORNER)
set label  $::env(SLACK_LABEL)

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

read_verilog $::env(SLACK_NETLIST)
link_design ime
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
read_sdc constraints/ime_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------------------

set register [get_cells {u_input.s_axis_tready$_DFF_PP0_}]
if {[llength $register] != 1} { error "slack: no tready register in $::env(SLACK_NETLIST)" }
set data [get_pins -of_objects $register -filter "lib_pin_name == D"]

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return [list none none] }
  set path [lindex $paths 0]
  return [list [format "%.3f" [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

proc row {item kind args} {
  lassign [worst $kind {*}$args] slack start
  puts [format "slack  %-6s %-4s %-4s  %-34s %8s  from %s" $::label $::env(GRADE) $::corner $item $slack $start]
}

if {$corner eq "slow"} {
  row "setup s_axis_tvalid to tready" max -from [get_ports s_axis_tvalid] -to $data
  row "setup any to tready" max -to $data
  row "setup worst of the block" max
} else {
  row "hold to tready" min -to $data
  set new_data [get_nets -quiet eco_bist_exit_data]
  if {[llength $new_data] == 1} {
    set gate [get_cells -of_objects [get_pins -of_objects $new_data -filter "direction == output"]]
    row "hold through the data inverter" min -through [get_nets eco_bist_exit_data_inverted]
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_full_name [get_nets -of_objects $pin]] ne "eco_bist_exit_data_inverted"} {
        row "hold through the enable tap" min -through $pin
      }
    }
  }
  row "hold worst of the block" min
}
