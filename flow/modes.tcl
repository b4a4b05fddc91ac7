# ==============================================================================
#  modes.tcl    Constraints of one mode as timed on the routed ime
# ==============================================================================

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram    RM_IHPSG13_2P_256x32_c2_bm_bist
set mode    $::env(VIEW_MODE)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(BUILD_DIR)/eco/ime.eco.odb

# Port budgets are written against the register clock pin nearest the mean
# arrival of the built tree, so the file needs no procedures of its own.
set ::clock_tree_built 1
read_sdc constraints/ime_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $out_dir/ime_$mode.sdc
