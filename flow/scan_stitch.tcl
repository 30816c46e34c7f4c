# ============================================================================
# scan_stitch.tcl : chains by clock domain and location
# ============================================================================

# Clock root of a register: back from its clock pin through clock gates
# and buffers to a port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Chains in stripes of equal count across x. Each stripe is walked up its
# left half and down its right half, so that both ends of a chain lie at
# the south edge, where the scan pins are.
proc stripe_chains {flops stripes} {
    set by_x [lsort -real -index 1 $flops]
    set per_stripe [expr {int(ceil(double([llength $by_x]) / $stripes))}]
    set chains {}
    for {set index 0} {$index < $stripes} {incr index} {
        set stripe [lrange $by_x [expr {$index * $per_stripe}] [expr {($index + 1) * $per_stripe - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up   [lsort -real -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
        lappend chains [concat $up $down]
    }
    return $chains
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set core_flops {}
set ring_flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y [$inst getName]]
    switch -- $root {
        core_clk { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default  { lappend unclocked [$inst getName] }
    }
}
if {[llength $unclocked]} {
    error "scan: [llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}

set chains [concat \
    [stripe_chains $core_flops $::env(SCAN_CHAINS_CORE)] \
    [stripe_chains $ring_flops $::env(SCAN_CHAINS_RING)]]

# ============================================================================
# Stitching
# ============================================================================

set report {}
set index 0
foreach chain $chains {
    # A synchronizer's first stage never ends a chain: it moves up front.
    set last [lindex $chain end]
    if {[string match $::env(SCAN_NO_END_PATTERN) [lindex $last 3]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }
    if {[string match $::env(SCAN_NO_END_PATTERN) [lindex $chain end 3]]} {
        error "scan: chain $index ends on [lindex $chain end 3]"
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach entry $chain {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The scan output was tied low in synthesis. Its tie cell goes, and the
    # port joins the last flop's output net.
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        set left [$old_net getITerms]
        if {[llength $left] == 1} {
            set tie [[lindex $left 0] getInst]
            if {[[$tie getMaster] getName] in $::tie_cells} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    # Outside test mode the port is held low, as the RTL ties it, so that no
    # register's unknown or toggling value reaches it.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net $block test_mode]
    [$gate findITerm Y] connect $gated
    lassign [[lindex $chain end 0] getLocation] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    $out_bterm connect $gated

    set clock [expr {$index < $::env(SCAN_CHAINS_CORE) ? "core_clk" : "ring_clk"}]
    lappend report [format "chain %d %-8s %6d flops  first %s  last %s" $index $clock \
        [llength $chain] [lindex $chain 0 3] [lindex $chain end 3]]
    incr index
}

set channel [open [file join $out_dir scan_chains.txt] w]
puts $channel [join $report \n]
close $channel

# ============================================================================
# Scan pins
# ============================================================================

# The scan pins were placed before their nets existed. They are placed
# again next to their chains' ends, with every other pin held in place.
set scan_ports {}
foreach bterm [$block getBTerms] {
    set scan [string match scan_\[io\]* [$bterm getName]]
    if {$scan} {
        lappend scan_ports [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus [expr {$scan ? "PLACED" : "FIRM"}]
    }
}
set_io_pin_constraint -pin_names $scan_ports -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
