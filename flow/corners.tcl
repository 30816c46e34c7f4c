# ============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ============================================================================

source [file join $::env(TECH_DIR) tech.tcl]
source [file join $::env(TECH_DIR) margins.tcl]
source [file join $::env(FLOW_DIR) endpoints.tcl]
set_thread_count $::env(NUM_CORES)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# ============================================================================
# Libraries by corner
# ============================================================================

# The macros have a typical view only, read at both corners. The SDC
# derates them by 10% each way.
define_corners slow fast
foreach lib [concat $lib_files(SS) $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $lib_files(FF) $macro_libs] {
    read_liberty -corner fast $lib
}

# ============================================================================
# Stage procedures
# ============================================================================

# The kit has one set of wire values, so slow and fast use the same
# estimate. The SDC is read with the tree flag that the stage gives.
proc load_stage {odb_file tree_built} {
    set ::clock_tree_built $tree_built
    read_db $odb_file
    read_sdc $::env(SDC_FILE)
    source [file join $::env(TECH_DIR) rc.tcl]
    set_dont_use $::dont_use_cells
    unset_dont_use $::tie_cells
    unset_dont_use $::hold_cells
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CTS_TRUNK_LAYERS)
}

# Worst slack, total negative slack and failing endpoints of one corner
proc corner_slack {corner delay} {
    set ends [find_timing_paths -corner $corner -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $ends {
        set total [expr {$total + [$path_end slack] * 1e12}]
    }
    set worst_slack ""
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
    }
    list $worst_slack $total [llength $ends]
}

proc report_corners {stage out_dir} {
    set report [file join $out_dir $stage.timing.rpt]
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 10 \
            -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -corner $corner -path_delay min -group_path_count 10 \
            -fields {slew capacitance fanout} -digits 1 >> $report
    }
    report_clock_skew -corner slow -digits 1 >> $report
    report_clock_latency -corner slow -digits 1 >> $report

    set channel [open [file join $out_dir $stage.summary.txt] w]
    foreach corner {slow fast} {
        lassign [corner_slack $corner max] wns tns count
        lassign [corner_slack $corner min] hold hold_total hold_count
        puts $channel [format "%-5s wns_ps %8.1f  tns_ps %10.1f  setup_ends %5d  hold_ps %7.1f  hold_tns_ps %9.1f  hold_ends %5d" \
            $corner $wns $tns $count $hold $hold_total $hold_count]
    }
    puts $channel [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    if {[info exists ::stage_margin($stage)]} {
        puts $channel "margin_ps $::stage_margin($stage)"
    }
    close $channel
    write_endpoint_slack [file join $out_dir $stage.endpoints.txt] -corner slow
}

proc write_stage {name out_dir} {
    write_db  [file join $out_dir $name.odb]
    write_def [file join $out_dir $name.def]
}

# Repair may take away the buffer between a reset input and its
# synchronizer, leaving the flops on the port, which sign-off refuses.
# Such a net gets a buffer of its own between the port and every load.
proc buffer_async_inputs {} {
    set block [ord::get_db_block]
    foreach name $::env(ASYNC_INPUTS) {
        set net [[$block findBTerm $name] getNet]
        set unbuffered 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match HB* $master]} {
                set unbuffered 1
            }
        }
        if {$unbuffered} {
            insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
                -buffer_name input_buffer_$name -net_name input_net_$name
            puts "buffer_async_inputs: $name buffered"
        }
    }
}
