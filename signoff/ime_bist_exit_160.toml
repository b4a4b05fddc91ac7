# ============================================================================
#  ime_bist_exit_160.toml    Sign-off of the stream-release ECO at 160 MHz
# ============================================================================

include = ["signoff/ime_160.limits.toml", "signoff/ime_common.toml", "signoff/ime_bist_exit_common.toml"]
design  = "design_bist_exit_160.json"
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
vars = { GRADE = "160" }

[[mode]]
name = "capture"
sdc  = ["constraints/ime_capture.sdc"]
vars = { GRADE = "160" }

[[mode]]
name = "shift"
sdc  = ["constraints/ime_shift.sdc"]
vars = { GRADE = "160" }

# ----------------------------------------------------------------------------
#  Margins of release 1.4
# ----------------------------------------------------------------------------
# Release 1.4 read +0.760514 ns of setup and +0.057997 ns of hold at this
# grade under its constraints. Under the handshake window of 1.5 ns
# (constraints/ime_func.sdc, ime_capture.sdc), the worst setup of every mode
# is the request level's window, +0.224074 ns at the slow corner on release
# 1.4's layout and on the ECO's alike, and the paths timed against the period
# read +0.7605 ns on both in sign-off's setup reports (run R43). The ECO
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
# The own checks' faults stand in the 133 MHz configuration. The patch
# without its tready term must fail the bench at this period too.

[[fault]]
name    = "bist_exit_tready_term_dropped"
build   = "sed -i 's/ && !bist_clock_enable;/;/' $layout/rtl/ime_input.sv"
fails   = "bench"
needs   = ["$layout/rtl/ime_input.sv"]
release = true
