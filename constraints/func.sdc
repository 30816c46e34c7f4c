# ============================================================================
# func.sdc : trsv_tile functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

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

# Every neighbour, the clock source included, drives and receives through
# an x2 buffer with about 20 um of M4 wire (3.5 fF) and one input pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# core_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# West: row headers and nonzero beats
set west_inputs  [get_ports {hdr_valid hdr_data[*] nz_valid nz_data[*]}]
set west_outputs [get_ports {hdr_ready nz_ready}]
set_input_delay  {*}$core_reference -max 500 $west_inputs
set_input_delay  {*}$core_reference -min 0   $west_inputs
set_output_delay {*}$core_reference -max 500 $west_outputs
set_output_delay {*}$core_reference -min 0   $west_outputs

# East: solved values
set east_inputs  [get_ports sol_ready]
set east_outputs [get_ports {sol_valid sol_data[*]}]
set_input_delay  {*}$core_reference -max 560 $east_inputs
set_input_delay  {*}$core_reference -min 0   $east_inputs
set_output_delay {*}$core_reference -max 560 $east_outputs
set_output_delay {*}$core_reference -min 0   $east_outputs

# North: miss requests and responses
set north_inputs  [get_ports {miss_req_ready miss_rsp_valid miss_rsp_data[*]}]
set north_outputs [get_ports {miss_req_valid miss_req_data[*] miss_rsp_ready}]
set_input_delay  {*}$core_reference -max 680 $north_inputs
set_input_delay  {*}$core_reference -min 0   $north_inputs
set_output_delay {*}$core_reference -max 680 $north_outputs
set_output_delay {*}$core_reference -min 0   $north_outputs

# Scan chains 0 to 6. They carry no data in this mode and take the West
# budget, so that the first and last flop of each chain stay timed.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max 500 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0   $core_scan_inputs
set_output_delay {*}$core_reference -max 500 $core_scan_outputs
set_output_delay {*}$core_reference -min 0   $core_scan_outputs

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_reference [at_mean_arrival ring_clk]

# South: register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_reference -max 4000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# Scan chain 7, at the ring's budget
set_input_delay  {*}$ring_reference -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_reference -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0    [get_ports {scan_out[7]}]

# ============================================================================
# Crossings and resets
# ============================================================================

# ring_clk and core_clk are asynchronous. They meet only in the
# four-phase handshake, whose request and acknowledge pass sync_2ff and
# whose address and data are held stable for at least two cycles of the
# receiving clock. The bound of one core period keeps that data settled
# before the synchronized request can use it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks; the synchronizers
# take any arrival time.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The resets are asserted asynchronously and released through reset_sync
# in their own domain. The bound keeps the assertion within one core
# period of every reset_sync flop.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Reset release is resynchronized, so the raw input has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
