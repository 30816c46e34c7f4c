# ============================================================================
# pins.tcl : pins by side
# ============================================================================

set die [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

# core_clk enters at the middle of the south edge, below the band that
# holds most of its registers.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] \
    -force_to_die_boundary

set west_ports  [port_names {hdr_* nz_*}]
set east_ports  [port_names {sol_*}]
set north_ports [port_names {miss_*}]
set south_ports [port_names {ring_* core_rst_n ring_rst_n scan_* test_mode}]

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $east_ports  -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
