# ============================================================================
#  ime_160.toml    Sign-off configuration of the 160 MHz grade
# ============================================================================

include = ["signoff/ime_160.limits.toml", "signoff/ime_common.toml"]
design  = "design_160.json"
patience = 3

# The grade is signed off on the one layout of both grades
[vars]
layout = "build/ime"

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
vars = { GRADE = "160" }

[[mode]]
name = "capture"
sdc  = ["constraints/ime_capture.sdc"]
vars = { GRADE = "160" }

[[mode]]
name = "shift"
sdc  = ["constraints/ime_shift.sdc"]
vars = { GRADE = "160" }
