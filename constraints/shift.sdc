# ============================================================================
# shift.sdc : trsv_tile scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds the test controls high, which opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts, or the chains
# would lose their contents. In test mode reset_sync passes the raw reset
# straight to the registers and to the ready outputs, so a live reset
# would time a port-to-port path that shifting never uses.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they carry 10% each way.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

# The same neighbours as in functional mode: an x2 buffer and 4 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# core_clk ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set core_inputs [get_ports {hdr_valid hdr_data[*] nz_valid nz_data[*] sol_ready
    miss_req_ready miss_rsp_valid miss_rsp_data[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hdr_ready nz_ready sol_valid sol_data[*]
    miss_req_valid miss_req_data[*] miss_rsp_ready
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max 4000 $core_inputs
set_input_delay  {*}$core_reference -min 0    $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0    $core_outputs

# ============================================================================
# ring_clk ports
# ============================================================================

set ring_reference [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay  {*}$ring_reference -max 4000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ============================================================================
# Crossings
# ============================================================================

# The chains never cross between the clocks. The functional crossing
# through cdc_handshake keeps the bound of functional mode, since its
# address and data are held stable for the same two synchronizer cycles.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks; the synchronizers
# take any arrival time.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

