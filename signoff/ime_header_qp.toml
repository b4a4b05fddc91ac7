# ============================================================================
#  ime_header_qp.toml    Sign-off configuration of version 2
# ============================================================================

include = ["signoff/ime_header_qp.limits.toml", "signoff/ime_common.toml"]
design  = "eco/design.json"
patience = 3

[vars]
layout = "build/ime_header_qp"

[files]
synth = "$layout/synth/ime.synth.v"
def   = "$layout/final/ime.final.def"
gds   = "$layout/final/ime.final.gds"

# ----------------------------------------------------------------------------
#  Frozen release layout
# ----------------------------------------------------------------------------

# Version 2 is built from the release 1.0 layout, and only the ECO's own
# cells and nets may differ. The gates listed first are those of the old
# cones of the changed registers, which lost every load and were removed (as
# the ECO stage's cone list names them). The flop is the one that the change
# adds, CONTROL.HEADER_QP, which is a new sink of the core clock's tree on an
# existing leaf. No clock-tree cell is added.
[frozen]
start  = "build/ime/final/ime.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_26242_", "_26241_", "_26240_", "_26234_", "_26233_",
  "_26238_", "_26237_", "_26235_", "_26231_", "_26230_", "_26227_",
  "_26226_", "_26217_", "_26225_", "_26223_", "_26139_", "_26138_",
  "_26137_", "_26133_", "_26132_", "_26125_", "_26126_", "_32610_",
  "_32608_", "_32607_", "_32609_", "_32606_", "_32605_", "_32604_",
  "_32602_", "_32603_", "_32600_", "_32599_", "_32598_", "_32596_",
  "_32597_", "_32595_", "_32594_", "_32593_", "_32591_", "_32592_",
  "_32689_", "_32687_", "_32688_", "_32686_", "_32684_", "_32685_",
  "_32683_", "_32681_", "_32680_", "_32678_", "_32677_", "_32674_",
  "_32676_", "_32673_", "_32671_", "_32672_", "_32621_", "_32620_",
  "_32619_", "_32617_", "_32618_", "_32614_", "_32612_", "_32611_",
  "_32613_",
  "u_registers.u_file.header_qp$_DFFE_PP0P_",
]
reason = "the removed gates of the changed cones, and the new CONTROL.HEADER_QP flop"

# ----------------------------------------------------------------------------
#  Size of the change
# ----------------------------------------------------------------------------
# Bounds drawn from the change before routing (run R16 gives the derivation):
# 86 cells of the synthesized cones, up to 12 buffers for the released nets
# that the new loads take past a fanout of eight, up to 16 delay cells for
# the four new ends behind the register port's held data, and up to 10 antenna
# diodes. The ECO's own nets number 231 after placement and up to 76 more
# with repair. The router also rips up and replaces about one neighbour for
# each net that it routes anew, so the bound on rerouted nets is twice that
# sum.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 124

[[goal]]
figure = "cells_removed"
max    = 66

[[goal]]
figure = "nets_rerouted"
max    = 614

# ----------------------------------------------------------------------------
#  Faults
# ----------------------------------------------------------------------------
# The own checks of the version 2 layout read it under $layout and the
# release's floorplan. The drop check reads copies of the ir folders of the
# two sign-off runs of version 2 in $layout/ir.

[[fault]]
name    = "macro_in_keepout"
build   = '''sed -i -E 's/(u_line_ram_1\.u_macro \S+ \+ FIXED \( [0-9]+ )[0-9]+ \)/\10 )/' $layout/eco/ime.eco.place.def'''
command = "make header-qp-check-placed"
says    = "FAIL  keep-out cells"
needs   = ["build/ime/floorplan/ime.floorplan.def", "$layout/eco/ime.eco.place.def"]
release = true

[[fault]]
name    = "scan_flop_bypassed"
build   = "python3 tests/faults/scan_flop_bypassed.py $layout/final/ime.final.v"
command = "make header-qp-scan-shift"
says    = "cycles, listed with"
needs   = ["$layout/final/ime.final.v", "$layout/eco/scan_chains.txt"]
release = true

[[fault]]
name    = "enable_reset_tied_off"
build   = "python3 tests/faults/reset_tied_off.py $layout/final/ime.final.v u_registers.u_file.enable"
command = "make header-qp-four-state"
says    = "s_axis_tready unknown at"
needs   = ["$layout/final/ime.final.v", "$layout/src/patch.done"]
release = true

[[fault]]
name    = "bist_data_bits_shorted"
build   = "python3 tests/faults/bist_bits_shorted.py $layout/final/ime.final.v u_reconstruct.u_line_ram_0.u_macro"
command = "make header-qp-bist-netlist"
says    = "u_reconstruct.u_line_ram_0 is 1, expected 0"
needs   = ["$layout/final/ime.final.v"]
release = true

[[fault]]
name    = "ir_pin_voltage_low"
build   = "sed -i '2s/,[^,]*$/,1.100000/' $layout/ir/workload/VDD.voltage.csv"
command = "make header-qp-ir-density"
says    = "workload VDD drop 125.00 mV"
needs   = ["$layout/final/ime.final.def", "$layout/ir/workload/*.csv", "$layout/ir/bist/*.csv"]
release = true

[[fault]]
name    = "ir_rail_current_high"
build   = "sed -i '2s/,[^,]*$/,5e-04/' $layout/ir/bist/VDD.current.csv"
command = "make header-qp-ir-density"
says    = "FAIL  bist VDD Metal1"
needs   = ["$layout/final/ime.final.def", "$layout/ir/workload/*.csv", "$layout/ir/bist/*.csv"]
release = true

[[fault]]
name    = "abstract_keepout_closed"
build   = '''sed -i -E '/^ +LAYER Metal1 ;/{n;s/RECT +0 140 /RECT  0 0 /}' $layout/final/ime.lef'''
command = "make header-qp-check-abstract"
says    = "Metal1 obstructions overlap the keep-out"
needs   = ["$layout/final/ime.lef", "$layout/final/ime.final.def"]
release = true
