# ============================================================================
#  ime_bist_exit_bist_power.toml    Power and drop of the ECO during BIST
# ============================================================================

include = "signoff/ime_bist_exit.toml"

# The march takes one group of four macros at a time, which concentrates the
# macro power in one bank. The window covers the march alone, between the
# two figures that the bench's bist run prints.
[power]
workload = "test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_done_ns"
