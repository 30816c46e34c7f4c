# ============================================================================
# trsv_tile.toml : sign-off configuration of the tile
# ============================================================================

include = [
    "signoff/trsv_tile.limits.toml",
    "signoff/bumps.toml",
    "signoff/trsv_tile.common.toml",
]
design  = "design.json"

# A layout built elsewhere is judged with -D build=FOLDER
[vars]
build = "build/trsv_tile"

[files]
synth = "$build/synth/trsv_tile.v"
def   = "$build/final/6_final.def"
gds   = "$build/final/6_final.gds"

# ============================================================================
# Hand-off views
# ============================================================================

# The views committed in views/ must equal those that make handoff writes
# from the layout under judgement.
[[rebuilt]]
committed = "views/trsv_tile.lef"
built     = "$build/handoff/trsv_tile.lef"

[[rebuilt]]
committed = "views/trsv_tile_SS.lib"
built     = "$build/handoff/trsv_tile_SS.lib"

[[rebuilt]]
committed = "views/trsv_tile_FF.lib"
built     = "$build/handoff/trsv_tile_FF.lib"

[[rebuilt]]
committed = "views/trsv_tile.sdc"
built     = "$build/handoff/trsv_tile.sdc"

[[rebuilt]]
committed = "views/trsv_tile_shift.sdc"
built     = "$build/handoff/trsv_tile_shift.sdc"

# ============================================================================
# Project goals
# ============================================================================

# Area and power recovery of release 1.4 against release 1.2 (89,130 cells,
# 54.89 mW at the workload, 34.33 mW of it the macros' fixed figures)
[[goal]]
figure = "placed_cells"
max = 80000

[[goal]]
figure = "power_mw"
max = 54.0
