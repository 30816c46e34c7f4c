# ============================================================================
# load.tcl : libraries, wire values and cell lists for each stage
# ============================================================================

source [file join $::env(TECH_DIR) tech.tcl]
source [file join $::env(TECH_DIR) margins.tcl]
source [file join $::env(FLOW_DIR) endpoints.tcl]
set_thread_count $::env(NUM_CORES)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The slow corner only: placement is timed at SS.
foreach lib [concat $lib_files(SS) $macro_libs] {
    read_liberty $lib
}

proc load_design {odb_file} {
    read_db $odb_file
    read_sdc $::env(SDC_FILE)
    source [file join $::env(TECH_DIR) rc.tcl]
    set_dont_use $::dont_use_cells
    unset_dont_use $::tie_cells
}

proc report_stage {stage out_dir} {
    set report [file join $out_dir $stage.timing.rpt]
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    set summary [file join $out_dir $stage.summary.txt]
    set channel [open $summary w]
    puts $channel "wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $channel "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $channel "hold_ps [format %.1f [sta::worst_slack -min]]"
    puts $channel "cell_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    puts $channel "margin_ps $::stage_margin($stage)"
    close $channel
    report_failing_units [file join $out_dir $stage.units.txt] $::stage_margin($stage)
    write_endpoint_slack [file join $out_dir $stage.endpoints.txt]
}

# Unit of a pin: the top instance that holds it, or the port.
proc unit_of {pin_name} {
    if {[string first / $pin_name] < 0} {
        return port
    }
    set unit [lindex [split $pin_name ./] 0]
    regsub {\[[0-9]+\]$} $unit {} unit
    return $unit
}

# Endpoints with less slack than the stage margin, worst first, grouped by
# the units where their paths start and end, with the cells on the worst
# path of each group.
proc report_failing_units {file_name slack_limit} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $slack_limit]
    set groups [dict create]
    foreach path_end $ends {
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end endpoint]]
        set key "[unit_of $start] -> [unit_of $end]"
        set slack [expr {[$path_end slack] * 1e12}]
        set cells {}
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[string first / $name] > 0} {
                lappend cells [file dirname $name]
            }
        }
        set depth [expr {[llength [lsort -unique $cells]] - 2}]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack $start $end $depth]
        }
        lassign [dict get $groups $key] count worst first_start first_end first_depth
        dict set groups $key [list [incr count] $worst $first_start $first_end $first_depth]
    }
    set channel [open $file_name w]
    puts $channel [format "%-34s %6s %9s %6s  %s" units endpoints worst_ps depth "start -> end of the worst path"]
    set rows {}
    dict for {key value} $groups {
        lappend rows [concat [list $key] $value]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row key count worst start end depth
        puts $channel [format "%-34s %6d %9.1f %6d  %s -> %s" $key $count $worst $depth $start $end]
    }
    close $channel
}
