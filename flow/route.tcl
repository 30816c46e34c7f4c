# ============================================================================
# route.tcl : detailed route on the global routing guides
# ============================================================================

source [file join $::env(FLOW_DIR) corners.tcl]
set out_dir $::env(STAGE_DIR)
load_stage $::env(GRT_DB) 1
read_guides $::env(GRT_GUIDES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Macro pin columns
# ============================================================================

# The macro pins are 24 nm squares on M4 in one column at 144 nm pitch,
# and the M4 obstruction stops 0.1 um inside the pin edge. Where an M5
# track lies over the column, the router reaches every pin from above and
# its vias collide, so M5 is blocked over the column for the time of the
# route. Each pin is then reached on M4 from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
set column [expr {round(0.1 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            break
        }
    }
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set left [$box xMin]
    } else {
        set left [expr {[$box xMax] - $column}]
    }
    lappend pin_blockages [odb::dbObstruction_create $block $m5 \
        $left [$box yMin] [expr {$left + $column}] [$box yMax]]
}

# ============================================================================
# Detailed route
# ============================================================================


detailed_route \
    -output_drc [file join $out_dir 5_2_route.drc.rpt] \
    -or_seed $::env(ROUTE_SEED) \
    -verbose 1

foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
}

check_antennas -report_file [file join $out_dir antenna.rpt]
report_wire_length -summary -detailed_route > [file join $out_dir route.wire_length.txt]

write_stage 5_2_route $out_dir
