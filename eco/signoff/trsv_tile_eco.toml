# ============================================================================
# trsv_tile_eco.toml : sign-off of revision 1.3, metal-only
# ============================================================================

# Revision 1.3 is release 1.2 with CONTROL bit 2 made on its spare cells,
# in metal and vias only. The limits are the tile's own.
include = [
    "signoff/trsv_tile.limits.toml",
    "signoff/bumps.toml",
    "signoff/trsv_tile.common.toml",
    "signoff/trsv_tile_eco.touched.toml",
]
name    = "trsv_tile-eco"
design  = "eco/design.json"

[vars]
build = "build/trsv_tile_eco"
base  = "build/trsv_tile"

# The patched RTL is synthesized only for this comparison netlist.
[files]
synth = "$build/synth/trsv_tile.v"
def   = "$build/final/6_final.def"
gds   = "$build/final/6_final.gds"

# ============================================================================
# Frozen base layers
# ============================================================================

# The change may add wires and vias on M2 to M7 and V1 to V6 only. M1 holds
# the cells' pins, V7, M8, V8 and M9 the power grid above the signal layers.
# The check counts a V1 via under M1 too, so the touched nets, which must
# reach new pins through V1, are excepted (trsv_tile_eco.touched.toml).
# make check-eco-masks compares every mask layer of the two GDS files, and
# M1 must stay equal there.
[frozen]
start  = "$base/final/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
reason = "metal-only change of release 1.2 on its spare cells; the excepted nets are the touched nets, rerouted on M2 to M7 with V1 vias onto their pins"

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

# The 140 nets whose pins changed (eco/edit.tcl's touched_nets.txt) and
# the output net of the freed inverter, which is removed
[[goal]]
figure = "nets_rerouted"
max    = 141

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract stays that of release 1.2. The timing views and constraints
# of revision 1.3 are committed in views/eco/.
[[rebuilt]]
committed = "views/trsv_tile.lef"
built     = "$build/handoff/trsv_tile.lef"

[[rebuilt]]
committed = "views/eco/trsv_tile_SS.lib"
built     = "$build/handoff/trsv_tile_SS.lib"

[[rebuilt]]
committed = "views/eco/trsv_tile_FF.lib"
built     = "$build/handoff/trsv_tile_FF.lib"

[[rebuilt]]
committed = "views/eco/trsv_tile.sdc"
built     = "$build/handoff/trsv_tile.sdc"

[[rebuilt]]
committed = "views/eco/trsv_tile_shift.sdc"
built     = "$build/handoff/trsv_tile_shift.sdc"
