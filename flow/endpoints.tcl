# ============================================================================
# endpoints.tcl : setup slack of every endpoint
# ============================================================================

# One line per endpoint, slack in ps first, for the correlation of each
# stage with the extracted timing of the routed block. An endpoint in
# several path groups keeps its worst slack.
proc write_endpoint_slack {file_name args} {
    set slacks [dict create]
    foreach path_end [find_timing_paths {*}$args -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    set channel [open $file_name w]
    dict for {pin slack} $slacks {
        puts $channel [format "%.2f %s" $slack $pin]
    }
    close $channel
}
