# ==============================================================================
#  views.tcl    Parasitics and timing view of ime at one corner
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set corner   $::env(VIEW_CORNER)
set final    $::env(BUILD_DIR)/final

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output for the fast one and hides hold misses at the chip.
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macro
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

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
read_spef  $final/ime_$corner.spef

# ------------------------------------------------------------------------------
#  Timing view
# ------------------------------------------------------------------------------

# The constraints come without set_driving_cell, which would count the
# port driver into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ime_$corner -cell_name ime $final/ime_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
