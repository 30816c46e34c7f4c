# ============================================================================
# scan_chains.tcl : trace, reorder and report the scan chains
# ============================================================================

proc is_repeater {master} {
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

# Scan input pin of a flop on a net, looked for through buffers and
# inverters, which placement and hold repair may put between two flops.
# Only a pin behind an even number of inverters counts.
proc next_scan_flop {net} {
    set queue [list [list $net 0]]
    set flops {}
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                if {$parity} {
                    error "scan: [$inst getName] takes its scan input inverted"
                }
                lappend flops $inst
            } elseif {[is_repeater $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return $flops
}

# A net and the nets behind buffers on it
proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [is_repeater $master]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Chains in shift order, from each scan_in port to its scan_out gate
proc trace_chains {block count} {
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        while {1} {
            set flops [next_scan_flop $net]
            if {[llength $flops] == 0} {
                break
            }
            if {[llength $flops] > 1} {
                error "scan: chain $index forks after [llength $chain] flops"
            }
            set flop [lindex $flops 0]
            lappend chain $flop
            if {[llength $chain] > 100000} {
                error "scan: chain $index does not end"
            }
            set net [[$flop findITerm QN] getNet]
        }
        set gate [$block findInst "scan_out_gate_$index"]
        if {$gate eq "NULL" || [[$gate findITerm A] getNet] ni [buffered_nets $net]} {
            error "scan: chain $index does not end on scan_out_gate_$index"
        }
        if {[llength $chain] == 0} {
            error "scan: chain $index has no flops"
        }
        lappend chains $chain
    }
    return $chains
}

proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan: [$flop getName] has no clock"
    }
    return [$net getName]
}

proc flop_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Neighbours on different clock leaves, and the Manhattan length of the
# chain between its end flops
proc chain_figures {chain} {
    set changes 0
    set length 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set previous [lindex $chain [expr {$i - 1}]]
        set flop [lindex $chain $i]
        if {[clock_leaf $previous] ne [clock_leaf $flop]} {
            incr changes
        }
        incr length [flop_distance $previous $flop]
    }
    list $changes $length
}

# Members and end flops stay. The flops between run leaf by leaf, each leaf
# in nearest-neighbour order, and the next leaf is the one with the flop
# nearest to the last placed; the last flop's leaf comes last.
proc reorder_chain {chain} {
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set last_leaf [clock_leaf $last]
    set leaves [dict create]
    foreach flop [lrange $chain 1 end-1] {
        dict lappend leaves [clock_leaf $flop] $flop
    }

    set order [list $first]
    set current $first
    set leaf [clock_leaf $first]
    while {[dict size $leaves]} {
        if {![dict exists $leaves $leaf]} {
            set leaf ""
            set best 0
            dict for {name flops} $leaves {
                if {$name eq $last_leaf && [dict size $leaves] > 1} {
                    continue
                }
                foreach flop $flops {
                    set distance [flop_distance $current $flop]
                    if {$leaf eq "" || $distance < $best} {
                        set leaf $name
                        set best $distance
                    }
                }
            }
        }
        set left [dict get $leaves $leaf]
        dict unset leaves $leaf
        while {[llength $left]} {
            set best_index 0
            set best [flop_distance $current [lindex $left 0]]
            for {set i 1} {$i < [llength $left]} {incr i} {
                set distance [flop_distance $current [lindex $left $i]]
                if {$distance < $best} {
                    set best_index $i
                    set best $distance
                }
            }
            set current [lindex $left $best_index]
            lappend order $current
            set left [lreplace $left $best_index $best_index]
        }
    }
    lappend order $last
    return $order
}

# Each flop's scan input joins the output net of the flop before it. A
# buffer or inverter that served only a scan input of the old order goes.
proc restitch_chain {block chain} {
    set freed {}
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set net [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
        set si [[lindex $chain $i] findITerm SI]
        set old [$si getNet]
        if {$old eq $net} {
            continue
        }
        $si disconnect
        $si connect $net
        lappend freed $old
    }
    set removed 0
    while {[llength $freed]} {
        set net [lindex $freed 0]
        set freed [lrange $freed 1 end]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![is_repeater $master]} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input_net ne "NULL"} {
            lappend freed $input_net
        }
    }
    return $removed
}

proc write_chain_report {block chains file_name {before {}}} {
    set dbu [$block getDbUnitsPerMicron]
    set report {}
    set index 0
    foreach chain $chains {
        set clock [expr {$index < $::env(SCAN_CHAINS_CORE) ? "core_clk" : "ring_clk"}]
        lassign [chain_figures $chain] changes length
        set line [format "chain %d %-8s %6d flops  first %s  last %s  leaf changes %d  length %.1f um" \
            $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] \
            $changes [expr {double($length) / $dbu}]]
        if {[llength $before]} {
            lassign [lindex $before $index] old_changes old_length
            append line [format "  (stitch order: %d, %.1f um)" $old_changes [expr {double($old_length) / $dbu}]]
        }
        lappend report $line
        incr index
    }
    set channel [open $file_name w]
    puts $channel [join $report \n]
    close $channel
}
