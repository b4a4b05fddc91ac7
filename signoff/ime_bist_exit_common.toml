# ============================================================================
#  ime_bist_exit_common.toml    Frozen base and ECO targets of both grades
# ============================================================================

# ----------------------------------------------------------------------------
#  Frozen base
# ----------------------------------------------------------------------------
# A metal-only change on the final layout of release 1.4. Every cell keeps
# its master and place, fill included, and the masks from Via4 up stay as
# released.

[frozen]
start  = "$base/final/ime.final.def"
keep   = ["ports", "base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO through the spare cells on the routed layout of release 1.4"

# ----------------------------------------------------------------------------
#  ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The register's old data net (_25706_), the tapped complement of the collar
# clock enable (_00039_), the cluster's tie net (spare_c035_tie_hi) and the
# three new nets of the inverters and the NOR gate
[[goal]]
figure = "nets_rerouted"
max    = 6
