# ============================================================================
#  ime_bist_exit.toml    Sign-off of the stream-release ECO at 133 MHz
# ============================================================================

include = ["signoff/ime.limits.toml", "signoff/ime_common.toml", "signoff/ime_bist_exit_common.toml"]
design  = "design_bist_exit.json"
patience = 3

# The ECO layout, and the release 1.4 layout that it starts from
[vars]
layout = "build/ime_bist_exit"
base   = "build/ime"

[files]
synth = "$layout/synth/ime.synth.v"
def   = "$layout/final/ime.final.def"
gds   = "$layout/final/ime.final.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ime_func.sdc"]
vars = { GRADE = "133" }

[[mode]]
name = "capture"
sdc  = ["constraints/ime_capture.sdc"]
vars = { GRADE = "133" }

[[mode]]
name = "shift"
sdc  = ["constraints/ime_shift.sdc"]
vars = { GRADE = "133" }

# ----------------------------------------------------------------------------
#  Margins of release 1.4
# ----------------------------------------------------------------------------
# Release 1.4 read +1.470858 ns of setup and +0.057997 ns of hold at this
# grade under its constraints. Under the handshake window of 1.5 ns
# (constraints/ime_func.sdc, ime_capture.sdc), the worst setup of every mode
# is the request level's window, +0.224074 ns at the slow corner on release
# 1.4's layout and on the ECO's alike, and the paths timed against the period
# read +1.4709 ns on both in sign-off's setup reports (run R43). The ECO
# must hold both figures to the picosecond.

[[goal]]
figure = "setup_slack_ns"
min    = 0.224

[[goal]]
figure = "hold_slack_ns"
min    = 0.057

# ----------------------------------------------------------------------------
#  Faults
# ----------------------------------------------------------------------------
# The ECO's own faults first. The RTL faults of release 1.4 patch the frozen
# RTL, so each remakes the patched copy that the bench reads. Every own check
# reads the ECO layout under $layout, and the copies of the base layout's
# earlier stages beside it.

# The patch without its tready term: the collar assertion must fail the
# bench's bist run
[[fault]]
name    = "bist_exit_tready_term_dropped"
build   = "sed -i 's/ && !bist_clock_enable;/;/' $layout/rtl/ime_input.sv"
fails   = "bench"
needs   = ["$layout/rtl/ime_input.sv"]
release = true

# Release 1.4's netlist in place of the ECO's: the stream opens at M + 7
[[fault]]
name    = "bist_exit_base_netlist"
build   = "cp $base/final/ime.final.v $layout/final/ime.final.v"
command = "make bist-netlist CHECK_NETLIST=$layout/final/ime.final.v"
says    = "FAIL  no beat accepted before enable fall + 6, first at fall + 2"
needs   = ["$base/final/ime.final.v", "$layout/final/ime.final.v"]
release = true

# A spare that the ECO does not list leaves its tie net
[[fault]]
name    = "bist_exit_other_spare_untied"
build   = "python3 tests/faults/spares.py other_spare_untied $layout/final/ime.final.def"
command = "make -o final check-final FINAL_DEF=$layout/final/ime.final.def GROUTE_DEF=$layout/groute/ime.groute.def"
says    = "FAIL  spare ties"
needs   = ["$layout/final/ime.final.def", "$layout/groute/ime.groute.def", "$layout/eco/spares_used.tsv"]
release = true

[[fault]]
name    = "macro_in_keepout"
build   = '''sed -i -E 's/(u_line_ram_1\.u_macro \S+ \+ FIXED \( [0-9]+ )[0-9]+ \)/\10 )/' $layout/place/ime.place.def'''
command = "make -o place check-placed FLOORPLAN_DEF=$layout/floorplan/ime.floorplan.def PLACED_DEF=$layout/place/ime.place.def"
says    = "FAIL  keep-out cells"
needs   = ["$layout/floorplan/ime.floorplan.def", "$layout/place/ime.place.def"]
release = true

[[fault]]
name    = "scan_flop_bypassed"
build   = "python3 tests/faults/scan_flop_bypassed.py $layout/final/ime.final.v"
command = "make scan-shift CHECK_NETLIST=$layout/final/ime.final.v SCAN_CHAINS=$layout/place/scan_chains.txt"
says    = "cycles, listed with"
needs   = ["$layout/final/ime.final.v", "$layout/place/scan_chains.txt"]
release = true

[[fault]]
name    = "enable_reset_tied_off"
build   = "python3 tests/faults/reset_tied_off.py $layout/final/ime.final.v u_registers.u_file.enable"
command = "make four-state CHECK_NETLIST=$layout/final/ime.final.v"
says    = "s_axis_tready unknown at"
needs   = ["$layout/final/ime.final.v"]
release = true

[[fault]]
name    = "bist_data_bits_shorted"
build   = "python3 tests/faults/bist_bits_shorted.py $layout/final/ime.final.v u_reconstruct.u_line_ram_0.u_macro"
command = "make bist-netlist CHECK_NETLIST=$layout/final/ime.final.v"
says    = "u_reconstruct.u_line_ram_0 is 1, expected 0"
needs   = ["$layout/final/ime.final.v"]
release = true

[[fault]]
name    = "ir_pin_voltage_low"
build   = "sed -i '2s/,[^,]*$/,1.100000/' $layout/ir/workload/ir/VDD.voltage.csv"
command = "make ir-density IR_DEF=$layout/final/ime.final.def IR_WORKLOAD=$layout/ir/workload IR_BIST=$layout/ir/bist IR_TRACED=$layout/ir/workload/macros.tsv"
says    = "FAIL  workload VDD drop"
needs   = ["$layout/final/ime.final.def", "$layout/ir/workload/ir/*.csv", "$layout/ir/bist/ir/*.csv", "$layout/ir/workload/macros.tsv"]
release = true

[[fault]]
name    = "ir_rail_current_high"
build   = "sed -i '2s/,[^,]*$/,5e-04/' $layout/ir/bist/ir/VDD.current.csv"
command = "make ir-density IR_DEF=$layout/final/ime.final.def IR_WORKLOAD=$layout/ir/workload IR_BIST=$layout/ir/bist IR_TRACED=$layout/ir/workload/macros.tsv"
says    = "FAIL  bist VDD Metal1"
needs   = ["$layout/final/ime.final.def", "$layout/ir/workload/ir/*.csv", "$layout/ir/bist/ir/*.csv", "$layout/ir/workload/macros.tsv"]
release = true

# A cell's supply pin shape missing from a copy of the cell LEF beside the
# power runs' copies, which the check then reads: the segment from the rail
# to that pin node is no longer in series with the rail and is judged at
# Metal1's minimum width (87.6% in release 1.4)
[[fault]]
name    = "ir_pin_shape_missing"
build   = "python3 tests/faults/ir_pin_shape.py $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $layout/ir/cells.lef sg13g2_buf_2 VSS '1.485 -0.22 1.745 0.965'"
command = "make ir-density IR_DEF=$layout/final/ime.final.def IR_WORKLOAD=$layout/ir/workload IR_BIST=$layout/ir/bist IR_TRACED=$layout/ir/workload/macros.tsv"
says    = "FAIL  bist VSS Metal1 off the grid wires"
needs   = ["$layout/final/ime.final.def", "$layout/ir/workload/ir/*.csv", "$layout/ir/bist/ir/*.csv", "$layout/ir/workload/macros.tsv"]
release = true

[[fault]]
name    = "abstract_keepout_closed"
build   = '''sed -i -E '/^ +LAYER Metal1 ;/{n;s/RECT +0 140 /RECT  0 0 /}' $layout/final/ime.lef'''
command = "make -o abstract -o final check-abstract ABSTRACT_LEF=$layout/final/ime.lef ABSTRACT_DEF=$layout/final/ime.final.def"
says    = "Metal1 obstructions overlap the keep-out"
needs   = ["$layout/final/ime.lef", "$layout/final/ime.final.def"]
release = true

# Spare cells and decap: each item of the floorplan check on a layout with
# one cluster or cell misplaced or miswired (tests/faults/spares.py)

[[fault]]
name    = "spare_cluster_moved"
build   = "python3 tests/faults/spares.py cluster_moved $layout/place/ime.place.def"
command = "make -o place check-placed FLOORPLAN_DEF=$layout/floorplan/ime.floorplan.def PLACED_DEF=$layout/place/ime.place.def"
says    = "FAIL  spare grid"
needs   = ["$layout/floorplan/ime.floorplan.def", "$layout/place/ime.place.def"]
release = true

[[fault]]
name    = "spare_mix_changed"
build   = "python3 tests/faults/spares.py mix_changed $layout/place/ime.place.def"
command = "make -o place check-placed FLOORPLAN_DEF=$layout/floorplan/ime.floorplan.def PLACED_DEF=$layout/place/ime.place.def"
says    = "FAIL  spare mix"
needs   = ["$layout/floorplan/ime.floorplan.def", "$layout/place/ime.place.def"]
release = true

[[fault]]
name    = "spare_input_floats"
build   = "python3 tests/faults/spares.py input_floats $layout/place/ime.place.def"
command = "make -o place check-placed FLOORPLAN_DEF=$layout/floorplan/ime.floorplan.def PLACED_DEF=$layout/place/ime.place.def"
says    = "FAIL  spare ties"
needs   = ["$layout/floorplan/ime.floorplan.def", "$layout/place/ime.place.def"]
release = true

[[fault]]
name    = "spare_cluster_ungrouped"
build   = "python3 tests/faults/spares.py cluster_ungrouped $layout/place/ime.place.def"
command = "make -o place check-placed FLOORPLAN_DEF=$layout/floorplan/ime.floorplan.def PLACED_DEF=$layout/place/ime.place.def"
says    = "FAIL  spare channels"
needs   = ["$layout/floorplan/ime.floorplan.def", "$layout/place/ime.place.def"]
release = true

[[fault]]
name    = "spare_cluster_in_mouth"
build   = "python3 tests/faults/spares.py cluster_in_mouth $layout/place/ime.place.def"
command = "make -o place check-placed FLOORPLAN_DEF=$layout/floorplan/ime.floorplan.def PLACED_DEF=$layout/place/ime.place.def"
says    = "FAIL  spare keep-outs"
needs   = ["$layout/floorplan/ime.floorplan.def", "$layout/place/ime.place.def"]
release = true

[[fault]]
name    = "spare_enable_cut"
build   = "python3 tests/faults/spares.py enable_cut $layout/final/ime.final.def"
command = "make -o final check-final FINAL_DEF=$layout/final/ime.final.def GROUTE_DEF=$layout/groute/ime.groute.def"
says    = "FAIL  spare reach"
needs   = ["$layout/final/ime.final.def", "$layout/groute/ime.groute.def"]
release = true

[[fault]]
name    = "decap_moved"
build   = "python3 tests/faults/spares.py decap_moved $layout/final/ime.final.def"
command = "make -o final check-final FINAL_DEF=$layout/final/ime.final.def GROUTE_DEF=$layout/groute/ime.groute.def"
says    = "FAIL  decap places"
needs   = ["$layout/final/ime.final.def", "$layout/groute/ime.groute.def"]
release = true

[[fault]]
name    = "decap_in_channel"
build   = "python3 tests/faults/spares.py decap_in_channel $layout/groute/ime.groute.def $layout/final/ime.final.def"
command = "make -o final check-final FINAL_DEF=$layout/final/ime.final.def GROUTE_DEF=$layout/groute/ime.groute.def"
says    = "FAIL  decap keep-outs"
needs   = ["$layout/final/ime.final.def", "$layout/groute/ime.groute.def"]
release = true

[[fault]]
name    = "decap_packed"
build   = "python3 tests/faults/spares.py decap_packed $layout/groute/ime.groute.def"
command = "make -o final check-final FINAL_DEF=$layout/final/ime.final.def GROUTE_DEF=$layout/groute/ime.groute.def"
says    = "FAIL  decap bin fill"
needs   = ["$layout/final/ime.final.def", "$layout/groute/ime.groute.def"]
release = true

# A header that the framing drops carries its QP into the next macroblock
[[fault]]
patch   = "tests/faults/header_qp_dropped_leak.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

# A broken clock gate in every unit that has gates. Each enable is the one
# whose inversion the bench caught in the fewest runs, and latest, when every
# gate of the unit was tried (run R22).

[[fault]]
patch   = "tests/faults/gate_feature_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_forward_transform_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_inverse_transform_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_original_transform_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_reconstruct_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_output_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_clock_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

# The lane and loop gates of the power work, each with its enable inverted

[[fault]]
patch   = "tests/faults/gate_lane_prediction_row_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_lane_row_stage_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_lane_column_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_lane_cost_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_forward_transform_coefficient_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_quantize_scaled_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_dequantize_coefficient_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_reconstruct_rescaled_first_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_original_transform_column_result_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

# The BIST gates. The read registers and the march counters break the
# bench. The collar gate's fault rebuilds the base layout, and stays with
# the configuration of release 1.4.

[[fault]]
patch   = "tests/faults/gate_read_register_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_bist_march_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

# The data-path and register-file gates of the power work

[[fault]]
patch   = "tests/faults/gate_input_beat_data_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_input_pixel_write_data_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_input_coefficient_write_data_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_output_fifo_write_data_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_output_m_axis_tdata_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_output_buffer_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_feature_horizontal_energy_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_feature_diagonal_energy_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_feature_vertical_energy_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_feature_mode_list_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_settings_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_threshold_flat_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_threshold_diag_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_default_modes_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_bias_low_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_bias_high_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/gate_register_file_read_data_enable_inverted.patch"
build   = "make eco-rtl"
fails   = "bench"
release = true
