# ============================================================================
# config.mk : trsv_tile flow settings
# ============================================================================

export DESIGN_NAME             = trsv_tile
# Threads of every stage. Synthesis and layout differ with the count (18
# more cells at 4 threads than at 6), so it is fixed.
export NUM_CORES               = 4

# ============================================================================
# Inputs
# ============================================================================

export RTL_FILES               = rtl/trsv_pkg.sv $(filter-out rtl/trsv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE                = constraints/func.sdc
export SHIFT_SDC_FILE          = constraints/shift.sdc
# Inputs released through reset_sync, bounded by set_max_delay
export ASYNC_INPUTS            = core_rst_n ring_rst_n

# ============================================================================
# Floorplan
# ============================================================================

# Scan-netlist cells plus macros over the core, in percent
export CORE_UTILIZATION        = 52
# Core width over height
export CORE_ASPECT             = 1.5
# Die edge to core, a multiple of 2.16 um so that rows and M4 tracks agree
export CORE_MARGIN             = 2.16
# Core frozen with the RTL: the size that 52% gave for the scan netlist of
# the freeze. Leave both empty to size the core from CORE_UTILIZATION again.
export CORE_WIDTH              = 218.160
export CORE_HEIGHT             = 146.880

# Keep-out on macro edges without pins
export MACRO_HALO              = 1.08
# Share of the vertical tracks in a macro channel that its pin nets may use
export CHANNEL_TRACK_SHARE     = 0.5
# Hold buffers to allow for on each macro input, and their packing
export HOLD_BUFFERS_PER_INPUT  = 5
export CHANNEL_DENSITY         = 0.6
# Shortest row piece that gets a tap; narrower channels are kept free of cells
export TAP_ROW_MIN             = 14
# Instance name pattern of the reorder buffer macros
export MACRO_ROB_PATTERN       = u_rob.*

export TAP_DISTANCE            = 25

# ============================================================================
# Pins and routing layers
# ============================================================================

export IO_PLACER_H             = M6
export IO_PLACER_V             = M5 M7
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PDN_PIN_LAYER           = M9

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS_CORE        = 7
export SCAN_CHAINS_RING        = 1
# No chain may end on the first stage of a synchronizer
export SCAN_NO_END_PATTERN     = *_sync.stage1*
# Gate that holds each scan output low outside test mode
export SCAN_OUT_GATE           = AND2x2_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY           = 0.60
export PLACE_SEED              = 1

# Spare groups on a grid of columns by rows over the core, about 1% of the
# placed cells
export SPARE_COLUMNS           = 12
export SPARE_ROWS              = 8

# ============================================================================
# Clock tree
# ============================================================================

# Buffer on each port, the cell that the SDC takes as the neighbour's
export PORT_BUFFER_CELL        = BUFx2_ASAP7_75t_R

# Layers of the tree above its leaf nets
export CTS_TRUNK_LAYERS        = M5-M7
# Skew and register clock-pin slew aimed at, in ps at SS
export CTS_MAX_SKEW            = 60
export CTS_MAX_SLEW            = 60
# Clock pins of the macros, hung on the register tree after it is built
export MACRO_CLOCK_PINS        = clk rclk wclk
# Slack kept in hand by the repair after the tree, in ps
export CTS_SETUP_MARGIN        = 10
export HOLD_MARGIN             = 10

# ============================================================================
# Routing
# ============================================================================

# Share of each signal layer's capacity kept back from global routing
export GRT_LAYER_ADJUSTMENT    = 0.3
export GRT_SETUP_MARGIN        = 5
# Share of each slew limit, in percent, that design repair keeps in hand
# after hold repair on the global routes
export GRT_SLEW_MARGIN         = 10
export ROUTE_SEED              = 1

# ============================================================================
# Sign-off
# ============================================================================

# Cores of a sign-off run, kept at four for its memory at this size
export SIGNOFF_JOBS            = 4
