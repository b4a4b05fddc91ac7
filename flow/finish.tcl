# ==============================================================================
#  finish.tcl    Final DEF and netlists of ime
# ==============================================================================

set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

read_db $::env(BUILD_DIR)/eco/ime.eco.odb

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

write_def $out_dir/ime.final.def

# ------------------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------------------

# Without fill, decap and supplies for simulation and netlist comparison,
# with all of them for power analysis. The spare cells stand in both.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
write_verilog -remove_cells $fill_cells $out_dir/ime.final.v
write_verilog -include_pwr_gnd $out_dir/ime.final.pg.v
