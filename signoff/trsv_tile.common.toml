# ============================================================================
# trsv_tile.common.toml : modes, macros, scan, budgets and crossings
# ============================================================================

# Shared by the sign-off of release 1.2 and of its metal-only change.

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The specification fixes each macro's power (power.macro_mw), which is added
# to the Liberty's own. The views here are the kit's with their placeholder
# power groups removed by flow/macro_views.py, timing and pins unchanged.

[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
lib   = "build/views/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Spare cells
# ============================================================================

# The spare groups (spare_g*) have no [[allow]] entry. Their outputs drive
# no net, so structure finds no constant output among them, and an entry
# that matches no finding fails. equiv and rtl leave the spare flops out,
# as they reach no output.

# ============================================================================
# Port budgets of the project
# ============================================================================

# Scan ports in functional mode, where they carry no data: chain 7 runs on
# ring_clk, the others on core_clk with the West budget
[[timing.port]]
name     = "scan_in[7]"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Neighbouring tiles drive with an x2 buffer and load with about 20 um of M4
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Crossings
# ============================================================================

# Resets are asserted asynchronously and released through reset_sync. In
# shift mode test_mode takes the reset straight from the pin, so the
# entries hold for the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, released through its own reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes  = ["func"]
reason = "ring reset, released through its own reset_sync"

# Four-phase handshake between the ring and the core registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req", "u_cdc.ack"]
reason = "request and acknowledge of the handshake, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
to     = ["u_cdc.u_core_ready_sync.stage1"]
reason = "the core domain's reset state, read by the ring side through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.data_word", "u_ring.command_byte[0]", "u_ring.address_byte"]
to     = ["u_cdc.core_write_data", "u_cdc.core_write", "u_cdc.core_address"]
reason = "held by the ring while the request is high, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_data"]
to     = ["u_cdc.read_data"]
reason = "held by the core until the request falls, captured on the synchronized acknowledge"
