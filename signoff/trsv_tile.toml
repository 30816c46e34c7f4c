# ============================================================================
# trsv_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/trsv_tile.limits.toml"
design  = "design.json"

[files]
synth = "build/trsv_tile/synth/trsv_tile.v"
def   = "build/trsv_tile/final/6_final.def"
gds   = "build/trsv_tile/final/6_final.gds"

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

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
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
