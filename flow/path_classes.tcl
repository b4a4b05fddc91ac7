# ============================================================================
#  path_classes.tcl    Setup endpoints of one mode by path class
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   $::env(PATHS_CORNER)
set out      $::env(PATHS_OUT)

# ----------------------------------------------------------------------------
#  Views and layout
# ----------------------------------------------------------------------------
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macro
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PATHS_DEF)

# ----------------------------------------------------------------------------
#  Constraints and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built [expr {$::env(PATHS_SPEF) ne ""}]
read_sdc constraints/ime_$::env(PATHS_MODE).sdc

if {$::clock_tree_built} {
  foreach clock [all_clocks] { set_propagated_clock $clock }
  read_spef $::env(PATHS_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
#  Classes
# ----------------------------------------------------------------------------
# A path takes the first class that matches, in this order.
proc on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc path_class {path} {
  set start      [get_property $path startpoint]
  set end        [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set launch     [get_property $path startpoint_clock]
  set capture    [get_property $path endpoint_clock]
  if {[$start is_top_level_port] || [$end is_top_level_port]} { return ports }
  if {[string match *scan_lockup_latch* $start_name]} { return lockup_latch }
  if {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} { return crossing }
  if {[on_macro $start]} { return macro_read }
  if {[on_macro $end]} { return macro_inputs }
  if {[string match *u_cell/GATE $end_name]} { return gate_enable }
  return registers
}

# ----------------------------------------------------------------------------
#  Endpoints
# ----------------------------------------------------------------------------
set report [open $out w]
puts $report "class\tslack_ns\tstart\tend"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK_MAX) -sort_by_slack]
foreach path $ends {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set slack [get_property $path slack]
  puts $report [format "%s\t%.4f\t%s\t%s" [path_class $path] $slack \
    [get_full_name $start] [get_full_name $end]]
}
close $report
puts "path_classes: [llength $ends] endpoints under $::env(PATHS_SLACK_MAX) ns in $out"

# ----------------------------------------------------------------------------
#  Worst path of each class and unit
# ----------------------------------------------------------------------------
set worst {}
foreach path $ends {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set key   [list [path_class $path] [lindex [split [get_full_name $end] .] 0]]
  if {![dict exists $worst $key]} { dict set worst $key [list $start $end] }
}

dict for {key pins} $worst {
  puts "path_classes: worst [lindex $key 0] path into [lindex $key 1]"
  report_checks -path_delay max -from [lindex $pins 0] -to [lindex $pins 1] \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}
