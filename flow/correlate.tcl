# ==============================================================================
#  correlate.tcl    Endpoint slacks of a routed ime at one corner
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set corner    $::env(CORRELATE_CORNER)
set out_dir   $::env(CORRELATE_DIR)/$corner
set settings  [expr {[info exists ::env(CORRELATE_SETTINGS)] ? $::env(CORRELATE_SETTINGS) : "$flow_dir/parasitics.tcl"}]
file mkdir $out_dir

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# ------------------------------------------------------------------------------
#  One corner, every mode
# ------------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, so the flow's corner
# table is cut down to the one corner asked for.
source $flow_dir/scenes.tcl
if {![dict exists $corner_libraries $corner]} {
  error "corner $corner is not one of [dict keys $corner_libraries]"
}
set corner_libraries [dict create $corner [dict get $corner_libraries $corner]]

read_corners
read_db $::env(CORRELATE_DB)
if {[info procs design_settings] ne ""} { design_settings }
set ::clock_tree_built 1
set modes {func capture shift}
foreach mode $modes { add_mode $mode }
source $settings

# ------------------------------------------------------------------------------
#  Extraction or estimate
# ------------------------------------------------------------------------------

# The platform's setRC.tcl names no rules and no corner scale. The routing
# script then extracts with the platform's rules and reads the nominal file
# into every scene, and so does this one.
if {[info exists rcx_rules]} {
  set rules $rcx_rules
} else {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# CORRELATE_ESTIMATE (placement or global_routing) times the stages' own
# estimates on the routed layout in place of the extraction.
if {[info exists ::env(CORRELATE_ESTIMATE)] && $::env(CORRELATE_ESTIMATE) ne ""} {
  set source "$::env(CORRELATE_ESTIMATE) estimate"
  estimate_parasitics -$::env(CORRELATE_ESTIMATE)
} else {
  set source "extraction with $rules"
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/ime.route.spef
  if {[info procs read_corner_spef] ne ""} {
    read_corner_spef $out_dir/ime.route.spef
  } else {
    read_spef $out_dir/ime.route.spef
  }
}

# ------------------------------------------------------------------------------
#  Endpoint slacks
# ------------------------------------------------------------------------------

# One line for each endpoint and path group: mode, side, check, slack in ns,
# endpoint pin
set table [open $out_dir/slacks.tsv w]
foreach mode $modes {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -scenes ${mode}_$corner \
      -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no $side paths in mode $mode" }
    foreach end $ends {
      puts $table [join [list $mode $side [$end check_role] [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]] \t]
    }
    puts "$mode $corner $side: [llength $ends] endpoints"
  }
}
close $table

puts "correlation $corner: [file normalize $settings], $source"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
