# ============================================================================
# check_correlation.tcl : estimated wires and stage slack against extraction
# ============================================================================

set build      $::env(LAYOUT_BUILD_DIR)
set slack_dir  $::env(SLACK_DIR)
set rc_file    $::env(RC_FILE)
set rc_limit   [expr {[info exists ::env(RC_LIMIT_PCT)] ? $::env(RC_LIMIT_PCT) : 5.0}]
set min_length 20.0
set endpoints  200
set faults     {}

source [file join $::env(TECH_DIR) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build final/6_final.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Estimate values
# ============================================================================

# set_layer_rc takes the units of the first Liberty file that the timer
# reads, so they are taken from there rather than assumed.
set channel [open [lindex $lib_files(SS) 0] r]
if {[string match *.gz [lindex $lib_files(SS) 0]]} {
    zlib push gunzip $channel
}
set lib_head [read $channel 20000]
close $channel
regexp {pulling_resistance_unit\s*:\s*"?1?(k?)ohm} $lib_head -> kilo
regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} [string tolower $lib_head] -> cap_unit
set ohm_per_unit [expr {$kilo eq "k" ? 1000.0 : 1.0}]
set ff_per_unit  [expr {$cap_unit eq "pf" ? 1000.0 : 1.0}]

set layer_r [dict create]
set layer_c [dict create]
set via_r   [dict create]
set channel [open $rc_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?} \
            $line -> layer resistance capacitance]} {
        dict set layer_r $layer [expr {$resistance * $ohm_per_unit}]
        if {$capacitance ne ""} {
            dict set layer_c $layer [expr {$capacitance * $ff_per_unit}]
        }
    }
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        dict set via_r $via [expr {$resistance * $ohm_per_unit}]
    }
}
close $channel

# ============================================================================
# Routed length per layer
# ============================================================================

# Length runs along the centre line between the points of each path. Vias
# are counted by their cut, V1 being the cut above M1.
set decoder   [odb::dbWireDecoder]
set new_path  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set net_length [dict create]
set net_vias   [dict create]
set clock_nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set lengths [dict create]
    set vias [dict create]
    set last ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last last_x last_y
                dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict incr vias V[[[$decoder getTechVia] getBottomLayer] getRoutingLevel]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            dict incr vias V[[[$decoder getVia] getBottomLayer] getRoutingLevel]
        } elseif {$op in $new_path} {
            set last ""
        }
    }
    set total 0
    dict for {layer length} $lengths {
        incr total $length
    }
    if {$total <= $min_length * $dbu} {
        continue
    }
    set name [string map {\\ ""} [$net getName]]
    dict set net_length $name [dict map {layer length} $lengths {expr {double($length) / $dbu}}]
    dict set net_vias $name $vias
    if {$type eq "CLOCK"} {
        incr clock_nets
    }
}

# ============================================================================
# Extracted totals
# ============================================================================

# Net capacitance is the D_NET total, which holds ground and coupling
# capacitance but no pin capacitance (PIN_CAP NONE). Net resistance is the
# sum of the net's resistors, vias included.
set spef_file [file join $build final/6_final.spef]
set channel [open $spef_file r]
set spef_c [dict create]
set spef_r [dict create]
set names [dict create]
set section header
set ohm_per_spef 1.0
set ff_per_spef 1.0
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set key [lindex $line 0]
        switch -- $key {
            *R_UNIT {
                set ohm_per_spef [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]
            }
            *C_UNIT {
                set ff_per_spef [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1000.0} [lindex $line 2]]}]
            }
            *NAME_MAP {
                set section names
            }
            *PORTS -
            *POWER_NETS -
            *GROUND_NETS {
                set section none
            }
            *D_NET {
                set name [lindex $line 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set name [string map {\\ ""} $name]
                dict set spef_c $name [expr {[lindex $line 2] * $ff_per_spef}]
                dict set spef_r $name 0.0
                set section net
            }
            *RES {
                set section res
            }
            *END {
                set section none
            }
            default {
                if {$section eq "names"} {
                    dict set names $key [lindex $line 1]
                } elseif {$section eq "res"} {
                    set section none
                }
            }
        }
    } elseif {$section eq "res" && [llength $line] == 4} {
        dict set spef_r $name [expr {[dict get $spef_r $name] + [lindex $line 3] * $ohm_per_spef}]
    }
}
close $channel

# ============================================================================
# Totals
# ============================================================================

set layers [lsort [dict keys $layer_c]]
set total_length [dict create]
set missing 0
set sum [dict create est_r 0.0 est_c 0.0 ext_r 0.0 ext_c 0.0 via_r 0.0]
foreach layer $layers {
    dict set total_length $layer 0.0
}
dict for {name lengths} $net_length {
    if {![dict exists $spef_c $name]} {
        incr missing
        dict unset net_length $name
        continue
    }
    dict for {layer length} $lengths {
        dict set total_length $layer [expr {[dict get $total_length $layer] + $length}]
        dict set sum est_r [expr {[dict get $sum est_r] + $length * [dict get $layer_r $layer]}]
        dict set sum est_c [expr {[dict get $sum est_c] + $length * [dict get $layer_c $layer]}]
    }
    set net_via_r 0.0
    dict for {via count} [dict get $net_vias $name] {
        set net_via_r [expr {$net_via_r + $count * [dict get $via_r $via]}]
    }
    dict set sum via_r [expr {[dict get $sum via_r] + $net_via_r}]
    dict set sum ext_r [expr {[dict get $sum ext_r] + [dict get $spef_r $name]}]
    dict set sum ext_c [expr {[dict get $sum ext_c] + [dict get $spef_c $name]}]
}
if {$missing > 0} {
    lappend faults "$missing measured nets are not in the SPEF"
}

# ============================================================================
# Per-layer fit
# ============================================================================

# Least squares of the extracted values on each layer's estimated share,
# so that the solution is the scale of each layer's value. A layer with
# less than 1% of the length cannot be separated and keeps a scale of 1.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} {
                continue
            }
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set index $column} {$index < $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result {}
    for {set row 0} {$row < $size} {incr row} {
        lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
    }
    return $result
}

proc fit_scales {kind} {
    global net_length net_vias layers layer_r layer_c via_r spef_r spef_c fitted total_length
    set length_sum 0.0
    dict for {layer length} $total_length {
        set length_sum [expr {$length_sum + $length}]
    }
    set free {}
    foreach layer $layers {
        if {[dict get $total_length $layer] >= 0.01 * $length_sum} {
            lappend free $layer
        }
    }
    set size [llength $free]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    dict for {name lengths} $net_length {
        if {$kind eq "r"} {
            set target [dict get $spef_r $name]
            dict for {via count} [dict get $net_vias $name] {
                set target [expr {$target - $count * [dict get $via_r $via]}]
            }
        } else {
            set target [dict get $spef_c $name]
        }
        set shares {}
        foreach layer $layers {
            set share 0.0
            if {[dict exists $lengths $layer]} {
                set share [expr {[dict get $lengths $layer] * [dict get [set layer_$kind] $layer]}]
            }
            if {$layer in $free} {
                lappend shares $share
            } else {
                set target [expr {$target - $share}]
            }
        }
        for {set row 0} {$row < $size} {incr row} {
            set share_row [lindex $shares $row]
            if {$share_row == 0.0} {
                continue
            }
            lset vector $row [expr {[lindex $vector $row] + $share_row * $target}]
            for {set column 0} {$column < $size} {incr column} {
                lset matrix $row $column [expr {[lindex $matrix $row $column] + $share_row * [lindex $shares $column]}]
            }
        }
    }
    foreach layer $layers {
        dict set fitted $kind $layer [list 1.0 0]
    }
    foreach layer $free scale [solve $matrix $vector] {
        dict set fitted $kind $layer [list $scale 1]
    }
}

set fitted [dict create]
fit_scales r
fit_scales c

# Totals again with the fitted scales, to show that the proposal meets the
# limit on this block
set fit_r [dict get $sum via_r]
set fit_c 0.0
foreach layer $layers {
    set length [dict get $total_length $layer]
    set fit_r [expr {$fit_r + $length * [dict get $layer_r $layer] * [lindex [dict get $fitted r $layer] 0]}]
    set fit_c [expr {$fit_c + $length * [dict get $layer_c $layer] * [lindex [dict get $fitted c $layer] 0]}]
}

# ============================================================================
# Wire report
# ============================================================================

puts ""
puts [format "Nets longer than %.0f um: %d (%d clock nets), from %s" \
    $min_length [dict size $net_length] $clock_nets [file join $build final]]
puts ""
puts [format "%-6s %12s %10s %10s %8s %10s %10s %8s" \
    layer length_um r_ohm_um r_fit r_scale c_ff_um c_fit c_scale]
foreach layer $layers {
    lassign [dict get $fitted r $layer] r_scale r_free
    lassign [dict get $fitted c $layer] c_scale c_free
    set r [dict get $layer_r $layer]
    set c [dict get $layer_c $layer]
    puts [format "%-6s %12.1f %10.3f %10s %8s %10.4f %10s %8s" $layer [dict get $total_length $layer] \
        $r [expr {$r_free ? [format %.3f [expr {$r * $r_scale}]] : "-"}] [format %.3f $r_scale] \
        $c [expr {$c_free ? [format %.4f [expr {$c * $c_scale}]] : "-"}] [format %.3f $c_scale]]
}
puts ""

set rows [list \
    [list "R (kohm)" [expr {([dict get $sum est_r] + [dict get $sum via_r]) / 1000.0}] \
        [expr {[dict get $sum ext_r] / 1000.0}] [expr {$fit_r / 1000.0}]] \
    [list "C (pF)" [expr {[dict get $sum est_c] / 1000.0}] \
        [expr {[dict get $sum ext_c] / 1000.0}] [expr {$fit_c / 1000.0}]]]
puts [format "%-10s %12s %12s %9s %12s %9s" total estimate extracted error fitted error]
foreach row $rows {
    lassign $row label estimate extracted fit
    set error [expr {100.0 * ($estimate - $extracted) / $extracted}]
    set fit_error [expr {100.0 * ($fit - $extracted) / $extracted}]
    puts [format "%-10s %12.2f %12.2f %8.2f%% %12.2f %8.2f%%" $label $estimate $extracted $error $fit $fit_error]
    if {abs($error) > $rc_limit} {
        lappend faults [format "%s estimate off by %.2f%%, limit %s%%" [lindex $label 0] $error $rc_limit]
    }
}
puts [format "vias       %12.2f kohm of the R estimate" [expr {[dict get $sum via_r] / 1000.0}]]
puts ""

set pairs {}
foreach layer $layers {
    lappend pairs [format "%s {%.3f %.3f}" $layer \
        [lindex [dict get $fitted r $layer] 0] [lindex [dict get $fitted c $layer] 0]]
}
puts "Fitted scales against $rc_file (resistance, capacitance):"
puts "    [join $pairs { }]"
puts ""

# ============================================================================
# Stage slack on the worst endpoints
# ============================================================================

# Escapes are taken out of the names, since the writers of the files
# differ in where they put them. A pin listed twice keeps its worst slack.
proc read_slacks {file_name} {
    set slacks [dict create]
    set channel [open $file_name r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(\S+)\s+(\S+)} $line -> slack name]} {
            continue
        }
        set name [string map {\\ ""} $name]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    close $channel
    return $slacks
}

# Synthesis, placement, the tree and the global routes are held to the
# route stage's extracted slack, and the route stage to sign-off's own
# extraction. Each stage is compared on the worst endpoints of its
# reference.
source $::env(MARGINS_FILE)
set references {synth route place route cts route grt route route signoff}
set worst_ends [dict create]

puts [format "Setup slack at SS on the worst %d endpoints of each reference" $endpoints]
puts ""
puts [format "%-6s %-8s %10s %10s %10s %10s %10s %10s" \
    stage against worst_ps ref_ps diff_ps margin_ps mean_diff max_diff]
foreach {stage reference} $references {
    set slack_file [file join $slack_dir $stage.slack]
    set reference_file [file join $slack_dir $reference.slack]
    if {![file exists $slack_file] || [file size $slack_file] == 0} {
        lappend faults "no slack from the $stage stage"
        puts [format "%-6s %-8s %10s" $stage $reference "missing"]
        continue
    }
    if {![file exists $reference_file] || [file size $reference_file] == 0} {
        lappend faults "no $reference slack for the $stage stage"
        puts [format "%-6s %-8s %10s" $stage $reference "no reference"]
        continue
    }
    if {![dict exists $worst_ends $reference]} {
        set ordered {}
        dict for {name slack} [read_slacks $reference_file] {
            lappend ordered [list $slack $name]
        }
        set ends [lrange [lsort -real -index 0 $ordered] 0 [expr {$endpoints - 1}]]
        if {[llength $ends] < $endpoints} {
            lappend faults "only [llength $ends] endpoints from $reference"
        }
        dict set worst_ends $reference $ends
    }
    set ends [dict get $worst_ends $reference]
    set reference_worst [lindex $ends 0 0]

    set slacks [read_slacks $slack_file]
    set stage_worst ""
    set found 0
    set diff_sum 0.0
    set diff_max 0.0
    foreach end $ends {
        lassign $end reference_slack name
        if {![dict exists $slacks $name]} {
            continue
        }
        incr found
        set slack [dict get $slacks $name]
        if {$stage_worst eq "" || $slack < $stage_worst} {
            set stage_worst $slack
        }
        set diff [expr {$slack - $reference_slack}]
        set diff_sum [expr {$diff_sum + $diff}]
        if {abs($diff) > abs($diff_max)} {
            set diff_max $diff
        }
    }
    if {$found < [llength $ends]} {
        lappend faults "[expr {[llength $ends] - $found}] of the worst endpoints of $reference are not timed at $stage"
    }
    if {$found == 0} {
        puts [format "%-6s %-8s %10s" $stage $reference "unmatched"]
        continue
    }
    set margin $stage_margin($stage)
    set diff [expr {$stage_worst - $reference_worst}]
    puts [format "%-6s %-8s %10.1f %10.1f %+10.1f %10s %+10.1f %+10.1f" $stage $reference $stage_worst \
        $reference_worst $diff $margin [expr {$diff_sum / $found}] $diff_max]
    if {abs($diff) > $margin} {
        lappend faults [format "%s worst slack differs from %s by %+.1f ps, margin %s ps" \
            $stage $reference $diff $margin]
    }
}
puts ""

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    puts "check_correlation: FAIL"
    exit 1
}
puts "check_correlation: PASS"
