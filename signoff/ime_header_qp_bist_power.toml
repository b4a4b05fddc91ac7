# ============================================================================
#  ime_header_qp_bist_power.toml    Power and drop of version 2 during BIST
# ============================================================================

include = "signoff/ime_header_qp.toml"

# The same window as for version 1, on the version 2 layout and bench
[power]
workload = "test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_done_ns"
