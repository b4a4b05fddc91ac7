# ============================================================================
#  ime.toml    Sign-off configuration of the mode estimator
# ============================================================================

include = "signoff/ime.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ime/synth/ime.synth.v"
def   = "build/ime/final/ime.final.def"
gds   = "build/ime/final/ime.final.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ime_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ime_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ime_shift.sdc"]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
#  Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

# ----------------------------------------------------------------------------
#  Scan insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
