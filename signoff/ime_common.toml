# ============================================================================
#  ime_common.toml    Macros, crossings and scan of both grades
# ============================================================================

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

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin from the port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_port.request", "u_registers.u_file.acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_port.held_write", "u_registers.u_port.held_address", "u_registers.u_port.held_data", "u_registers.u_file.read_data"]
reason = "held while the request or acknowledge level that qualifies them is stable"

# ----------------------------------------------------------------------------
#  Scan insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lock-up latch between the register clock's flops and the core clock's flops of scan chain 0"
