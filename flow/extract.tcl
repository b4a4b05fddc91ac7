# ==============================================================================
#  extract.tcl    Parasitics of the final ime at one corner
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corner   $::env(VIEW_CORNER)
set final    $::env(BUILD_DIR)/final

# The corner's libraries are read although nothing is timed. Without them
# the extractor found 90,986 coupling capacitances on the R32 layout instead
# of 92,728, and the SPEF differed from the one that the views were timed on.
source $flow_dir/corner_libraries.tcl
read_corner_libraries $corner

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

read_db $::env(BUILD_DIR)/eco/ime.eco.odb
if {[info procs design_settings] ne ""} { design_settings }

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The rules hold one nominal model, which is scaled to the corner as
# sign-off scales it.
source $flow_dir/parasitics.tcl
extract_parasitics -ext_model_file [corner_rules $corner $final]
write_spef $final/ime_$corner.spef
