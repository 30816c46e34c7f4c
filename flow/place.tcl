# ============================================================================
# place.tcl : global placement, scan stitching and legalization
# ============================================================================

source [file join $::env(FLOW_DIR) load.tcl]
set out_dir $::env(STAGE_DIR)
load_design $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# First placement and scan chains
# ============================================================================

# The placer's own repair passes run at 30% and 18% overflow, on wires of
# a half-spread placement, and kept 5,783 buffers at release 1.2. Here they
# only weight nets, and repair runs once the cells are spread.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow 0 -random_seed $::env(PLACE_SEED)

source [file join $::env(FLOW_DIR) scan_stitch.tcl]

# Spares come after the stitching, so that they stay plain flops on no
# chain, and are fixed before the logic is legalized around them.
source [file join $::env(FLOW_DIR) spares.tcl]

# Each macro takes its constants from tie cells of its own.
source [file join $::env(FLOW_DIR) macro_ties.tcl]

global_placement -incremental -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
# scan_en and test_mode are held by case analysis in func mode, so their
# nets are buffered only when asked for.
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place $out_dir

write_db      [file join $out_dir 3_place.odb]
write_def     [file join $out_dir 3_place.def]
write_verilog [file join $out_dir 3_place.v]
