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
