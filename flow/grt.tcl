# ============================================================================
# grt.tcl : global route, repair on routes and antenna check
# ============================================================================

source [file join $::env(FLOW_DIR) corners.tcl]
set out_dir $::env(STAGE_DIR)
load_stage $::env(CTS_DB) 1
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# Without -allow_congestion the route stops on overflow, so detailed
# routing never starts on a congested design.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GRT_LAYER_ADJUSTMENT)
global_route \
    -congestion_iterations 100 \
    -congestion_report_file [file join $out_dir congestion.rpt] \
    -verbose

estimate_parasitics -global_routing
report_corners grt_before_repair $out_dir

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental

# Design repair passes by nets that case analysis holds constant: the
# scan_en and test_mode trees and the clock gates' test enables made from
# them. Their routed slew at the scan and clock gate pins passed the limit
# at release 1.1, so they are repaired here with the case analysis lifted,
# and the SDC is read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold buffers come after design repair, and a weak one on a long net can
# reach the slew limit once the net is extracted (an HB1xp67 on two FIFO
# inputs 30 um apart read 0.3235 ns against 0.32). Design repair runs again
# with a margin on the global routes, and hold again on what it changed.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
buffer_async_inputs
detailed_placement
global_route -end_incremental \
    -congestion_report_file [file join $out_dir congestion_after_repair.rpt]

check_placement -verbose
global_connect

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# there. A violation is bridged on upper metal, as the kit has no diode.
set antenna_nets [check_antennas -report_file [file join $out_dir antenna.rpt]]
if {$antenna_nets > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only
    global_route -end_incremental
}

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
report_corners grt $out_dir
report_wire_length -summary -global_route > [file join $out_dir grt.wire_length.txt]

write_stage 5_1_grt $out_dir
write_guides [file join $out_dir 5_1_grt.guide]
