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

# The register handshake levels into their first synchronizer stage, whose
# bound is the handshake window of the constraints, form a group of their own,
# so that the block's other paths are also seen apart from them.
set first_stages [get_cells {u_registers.u_request_sync.first_stage* u_registers.u_acknowledge_sync.first_stage*}]
if {[llength $first_stages] != 2} { error "slack: [llength $first_stages] first synchronizer stages, not 2" }
group_path -name handshake_window -to $first_stages

proc worst_outside_window {} {
  set worst none
  set start none
  set window_ends [lmap pin [get_pins -of_objects $::first_stages -filter "lib_pin_name == D"] {get_full_name $pin}]
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 3] {
    if {[get_full_name [get_property $path endpoint]] in $window_ends} { continue }
    set worst [format "%.3f" [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    break
  }
  puts [format "slack  %-6s %-4s %-4s  %-34s %8s  from %s" $::label $::env(GRADE) $::corner \
    "setup worst outside the window" $worst $start]
}

# Early end of the window: a clock edge that comes with the edge that changed
# a level must not take the new value. The constraints cut hold on these
# paths, so the check is made here with a zero minimum delay that counts the
# clock trees, as the window's bound does.
proc early_window {label from to} {
  unset_path_exceptions -hold -from $from -to $to
  set_min_delay 0.0 -from $from -to $to
  row "early window of the $label" min -from $from -to $to
}
proc early_windows {} {
  early_window "request" [get_cells u_registers.u_port.request*] [get_cells u_registers.u_request_sync.first_stage*]
  early_window "acknowledge" [get_cells u_registers.u_file.acknowledge*] [get_cells u_registers.u_acknowledge_sync.first_stage*]
}

if {$corner eq "slow"} {
  row "setup s_axis_tvalid to tready" max -from [get_ports s_axis_tvalid] -to $data
  row "setup any to tready" max -to $data
  row "setup handshake window" max -to $first_stages
  worst_outside_window
  row "setup worst of the block" max
  early_windows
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
  early_windows
}
