# ==============================================================================
#  views.tcl    Timing view of ime at one corner and grade
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

source $flow_dir/corner_libraries.tcl
read_corner_libraries $corner

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

read_db $::env(BUILD_DIR)/eco/ime.eco.odb
if {[info procs design_settings] ne ""} { design_settings }

# The corner's extraction of the final layout, which every grade shares
read_spef $::env(BUILD_DIR)/final/ime_$corner.spef

# ------------------------------------------------------------------------------
#  Timing view
# ------------------------------------------------------------------------------

# The constraints come without set_driving_cell, which would count the
# port driver into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ime_$corner -cell_name ime $view_dir/ime_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
