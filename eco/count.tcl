# ============================================================================
# count.tcl : spares within reach and touched nets on release 1.2
# ============================================================================

set_thread_count 4

# The kit's SS libraries warn once for every timing group on an output pin,
# thousands of lines that would bury the report.
suppress_message STA 1212

proc fail {message} {
    puts "count: FAIL $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {TECH_DIR LAYOUT_DEF SPEF_FILE SDC_FILE TOUCHED_NETS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set tech_file [file join $::env(TECH_DIR) tech.tcl]
foreach path [list $tech_file $::env(LAYOUT_DEF) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(TOUCHED_NETS)] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}

source $tech_file
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [microns [expr {$sum_x / [llength $insts]}]] [microns [expr {$sum_y / [llength $insts]}]]
}

# ============================================================================
# Targets
# ============================================================================

# CONTROL holds a single flop in release 1.2 (counters_run). Bit 1 clears
# the counters on a write and is not stored.
set control_pattern {u_csr.counters_run*}
set control_flops {}
set lane_flops [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[string match $control_pattern $name]} {
        lappend control_flops $inst
    } elseif {[regexp {^u_fetch\.g_lane\\?\[([0-9]+)\\?\]\.u_buffer\.kept_valid\\?\[([0-9]+)\\?\]} $name -> lane place]} {
        dict lappend lane_flops $lane $inst
    }
}
if {![llength $control_flops]} {
    fail "no CONTROL register matches $control_pattern"
}
if {[dict size $lane_flops] < 4} {
    fail "kept-word valid registers found in [dict size $lane_flops] lanes, not 4"
}

set targets [dict create CONTROL [centroid $control_flops]]
foreach lane [lsort -integer [dict keys $lane_flops]] {
    dict set targets "lane $lane" [centroid [dict get $lane_flops $lane]]
}

puts ""
puts "Targets"
puts [format "%-8s %6s %9s %9s  %s" target flops x_um y_um first]
dict for {target point} $targets {
    if {$target eq "CONTROL"} {
        set flops $control_flops
    } else {
        set flops [dict get $lane_flops [lindex $target 1]]
    }
    puts [format "%-8s %6d %9.2f %9.2f  %s" $target [llength $flops] {*}$point \
        [string map {\\ ""} [[lindex $flops 0] getName]]]
}

# ============================================================================
# Spare groups
# ============================================================================

set group_boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+_[0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $group_boxes $group]} {
        dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    lassign [dict get $group_boxes $group] lx ly ux uy cells
    dict set group_boxes $group [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
        [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}] [incr cells]]
}
if {![dict size $group_boxes]} {
    fail "no spare groups in $::env(LAYOUT_DEF)"
}

set header [format "%-12s %8s %8s %5s" group x_um y_um cells]
dict for {target point} $targets {
    append header [format " %8s" [string map {"lane " lane} $target]]
}
puts ""
puts "Manhattan distance in um from each spare group centre"
puts $header

set distances [dict create]
foreach group [lsort -dictionary [dict keys $group_boxes]] {
    lassign [dict get $group_boxes $group] lx ly ux uy cells
    set x [microns [expr {($lx + $ux) / 2.0}]]
    set y [microns [expr {($ly + $uy) / 2.0}]]
    set line [format "%-12s %8.2f %8.2f %5d" $group $x $y $cells]
    dict for {target point} $targets {
        lassign $point target_x target_y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        dict set distances $target $group $distance
        append line [format " %8.1f" $distance]
    }
    puts $line
}

# ============================================================================
# Reach
# ============================================================================

set reaches {30 60}

puts ""
puts "Spare groups within reach"
puts [format "%-8s %8s %8s  %-12s %8s" target "<=[lindex $reaches 0]um" "<=[lindex $reaches 1]um" nearest um]
set reach_summary {}
set reach_lists {}
dict for {target by_group} $distances {
    set ranked [lsort -real -stride 2 -index 1 $by_group]
    set counts {}
    foreach reach $reaches {
        set names {}
        foreach {group distance} $ranked {
            if {$distance <= $reach} {
                lappend names $group
            }
        }
        lappend counts [llength $names]
        lappend reach_lists [format "%-8s within %2d um (%d): %s" $target $reach [llength $names] \
            [expr {[llength $names] ? [join $names " "] : "none"}]]
    }
    lassign $ranked nearest nearest_distance
    puts [format "%-8s %8d %8d  %-12s %8.1f" $target {*}$counts $nearest $nearest_distance]
    lappend reach_summary [format "%s %s %s %.1fum" [string map {"lane " lane} $target] \
        [join $counts /] $nearest $nearest_distance]
}
puts ""
foreach line $reach_lists {
    puts $line
}

# ============================================================================
# Touched nets
# ============================================================================

# Every net that the edit creates is named eco_*. Any other name that is
# missing from the base DEF means the list does not belong to this layout.
set listed {}
set channel [open $::env(TOUCHED_NETS)]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        lappend listed $name
    }
}
close $channel
if {![llength $listed]} {
    fail "no nets listed in $::env(TOUCHED_NETS)"
}

set existing {}
set new_nets {}
set unexplained {}
foreach name $listed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend existing $net
    } elseif {[string match eco_* $name]} {
        lappend new_nets $name
    } else {
        lappend unexplained $name
    }
}
if {[llength $unexplained]} {
    foreach name $unexplained {
        puts "count: $name is neither in the base DEF nor named as a new net"
    }
    fail "[llength $unexplained] listed nets not explained"
}

# ============================================================================
# Timing at SS, functional mode
# ============================================================================

read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc timing_value {object property} {
    if {$object eq "" || [catch {get_property $object $property} value]} {
        return ""
    }
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Slack is that of the worst path through the driver, as report_checks
# -through gives it. The pin's slack_max property differs from it by up to
# 30 ps either way on these nets, so it only tells whether a path exists.
proc path_slack {pin} {
    if {[timing_value $pin slack_max] eq ""} {
        return ""
    }
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    timing_value [lindex $paths 0] slack
}

set slew_limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 320}]

puts ""
puts "Nets of release 1.2 that the change touches, setup slack and slew at SS"
puts "A dash marks a driver without a timed path in this mode."
puts [format "%-40s %-64s %-22s %6s %9s %8s" net driver cell fanout slack_ps slew_ps]

set worst_slack ""
set worst_slew ""
set over_limit 0
set unconstrained 0
foreach net $existing {
    set driver ""
    set cell "-"
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set cell [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set cell port
        } else {
            incr fanout
        }
    }

    set pin [expr {$driver eq "" ? "" : [sta::find_pin $driver]}]
    set slack [path_slack $pin]
    set slew  [timing_value $pin slew_max]
    set name  [string map {\\ ""} [$net getName]]
    if {$slack eq ""} {
        incr unconstrained
    } elseif {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
        set worst_slack [list $slack $name]
    }
    if {$slew ne ""} {
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $name]
        }
        if {$slew > $slew_limit} {
            incr over_limit
        }
    }
    puts [format "%-40s %-64s %-22s %6d %9s %8s" $name \
        [expr {$driver eq "" ? "none" : [string map {\\ ""} $driver]}] $cell $fanout \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] \
        [expr {$slew eq "" ? "-" : [format %.1f $slew]}]]
}

# ============================================================================
# Summary
# ============================================================================

puts ""
puts "Summary of touched nets"
puts [format "%-28s %6d" "listed" [llength $listed]]
puts [format "%-28s %6d" "in release 1.2" [llength $existing]]
puts [format "%-28s %6d  %s" "new in the change" [llength $new_nets] [join $new_nets " "]]
puts [format "%-28s %6d" "without a timed path" $unconstrained]
if {$worst_slack ne ""} {
    puts [format "%-28s %6.1f ps  %s" "worst setup slack" {*}$worst_slack]
}
if {$worst_slew ne ""} {
    puts [format "%-28s %6.1f ps  %s" "worst driver slew" {*}$worst_slew]
}
puts [format "%-28s %6d  limit %s ps" "slew over the limit" $over_limit $slew_limit]

puts ""
puts [format "eco_count: groups %d, reach %sum %s, nets %d existing %d new, worst slack %s ps, worst slew %s ps of %s ps, %d over" \
    [dict size $group_boxes] [join $reaches /] [join $reach_summary ", "] [llength $existing] [llength $new_nets] \
    [expr {$worst_slack eq "" ? "-" : [format %.1f [lindex $worst_slack 0]]}] \
    [expr {$worst_slew eq "" ? "-" : [format %.1f [lindex $worst_slew 0]]}] $slew_limit $over_limit]
