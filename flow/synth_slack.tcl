# ============================================================================
# synth_slack.tcl : endpoint slack of the synthesized netlist at SS
# ============================================================================

source [file join $::env(TECH_DIR) tech.tcl]
source [file join $::env(FLOW_DIR) endpoints.tcl]
set_thread_count $::env(NUM_CORES)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs] {
    read_liberty $lib
}

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

# The netlist is unplaced, so nets carry no wire and clocks stay ideal.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

write_endpoint_slack $::env(SLACK_FILE)
