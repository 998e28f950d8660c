# ============================================================================
# anmf.common.toml  Sign-off settings of every detector layout
# ============================================================================

include  = "signoff/anmf.limits.toml"
patience = 4

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into chains after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode passes the reset pins straight through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_alive", "u_ring.command_request", "u_ring.status_acknowledge"]
reason = "ring reset level and channel toggles into clk_core"

# The core port's output registers take the ring slice's net names in the
# flat netlist
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.command_acknowledge", "u_ring.status_request"]
reason = "channel toggles into clk_ring"

[[crossing]]
scheme = "reset"
from   = ["u_ring.core_alive"]
reason = "core reset level into clk_ring, where it holds the ring half of the channel in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.command_address", "u_ring.command_index", "u_ring.command_data", "u_ring.status_payload"]
reason = "payloads held until the synchronized toggle is acknowledged"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["report_data[44]"]
reason = "bit 44 of the report is reserved and always 0"
