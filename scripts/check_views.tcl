# ============================================================================
# check_views.tcl : port timing of the hand-off views against the tile
# ============================================================================

set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5}]
set tile_file [file join $check_dir tile_$corner.txt]
set clocks    {core_clk ring_clk}

# Setup is judged at SS and hold at FF
if {$corner eq "SS"} {
    set check setup
    set slack_property slack_max
} else {
    set check hold
    set slack_property slack_min
}

source [file join $::env(TECH_DIR) tech.tcl]
read_lef $tech_lef

# ============================================================================
# Port slack by group
# ============================================================================

# Worst slack of the paths from the inputs and to the outputs of each
# group, or "none" where no path is timed
proc group_slacks {port_groups} {
    global slack_property
    set worst [dict create]
    dict for {name entry} $port_groups {
        lassign $entry group direction
        set key [list $group $direction]
        set slack [get_property [get_ports $name] $slack_property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} {
            if {![dict exists $worst $key]} {
                dict set worst $key none
            }
            continue
        }
        if {![dict exists $worst $key] || [dict get $worst $key] eq "none" || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    return $worst
}

# ============================================================================
# Constraint records
# ============================================================================

# The port delays and case values of the SDC are recorded as it is read,
# so that each port is judged only where it has a budget. In the view
# session every port delay is also moved by the shift of its clock.
namespace eval ::check_views {
    variable budgeted {}
    variable constant {}
    variable macro_masters {}
    variable reference
    variable reference_pin
    variable sdc_reference
    variable shift
}

proc ::check_views::port_names {objects} {
    lmap object $objects {get_full_name $object}
}

# Reference register of the budgets
proc ::check_views::excluded {pin} {
    variable macro_masters
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} {
        return "a spare cell"
    }
    if {$master in $::clock_gate_cells} {
        return "a clock gate"
    }
    if {$master in $macro_masters} {
        return "a macro"
    }
    return ""
}

# The SDC's own choice can fall on a spare flop, which a metal-only change
# may rewire, so the tile session replaces it by this rule: of the
# registers clocked on the rising edge, spare_* cells, clock gates and
# macros left out, the one whose late clock arrival is nearest their mean,
# ties by name. A pin named in REFERENCE_PINS (clock and pin pairs) takes
# the place of the rule's choice and must pass the same filter.
proc ::check_views::functional_reference {clock} {
    variable reference
    variable reference_pin
    if {[info exists reference_pin($clock)]} {
        return $reference_pin($clock)
    }

    set pins [dict create]
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[excluded $pin] eq ""} {
            dict set pins [get_full_name $pin] $pin
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    if {![dict size $pins]} {
        puts "check_views: no functional register on $clock to count the budgets from"
        exit 1
    }

    set named [dict create {*}[expr {[info exists ::env(REFERENCE_PINS)] ? $::env(REFERENCE_PINS) : ""}]]
    if {[dict exists $named $clock]} {
        set name [dict get $named $clock]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "check_views: reference $name of $clock is no pin of the tile"
            exit 1
        }
        set reason [excluded $pin]
        if {$reason ne ""} {
            puts "check_views: reference $name of $clock is $reason, not a functional register"
            exit 1
        }
        set name [get_full_name $pin]
        if {![dict exists $pins $name]} {
            puts "check_views: reference $name is no rising-edge register clock pin of $clock"
            exit 1
        }
    } else {
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set ranked [lmap {name late} $arrivals {list [expr {abs($late - $mean)}] $name}]
        set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
    set reference($clock) $name
    set reference_pin($clock) [dict get $pins $name]
    return $reference_pin($clock)
}

proc ::check_views::moved {sign arguments} {
    variable budgeted
    variable sdc_reference
    variable shift
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set sdc_reference($clock) [get_full_name [lindex $arguments $at+1]]
        set arguments [lreplace $arguments $at+1 $at+1 [functional_reference $clock]]
    }
    lappend budgeted {*}[port_names [lindex $arguments end]]
    set value_at [expr {[llength $arguments] - 2}]
    set bound [expr {"-min" in $arguments ? "min" : "max"}]
    if {![info exists shift($clock,$bound)]} {
        return $arguments
    }
    set value [lindex $arguments $value_at]
    return [lreplace $arguments $value_at $value_at [expr {$value + $sign * $shift($clock,$bound)}]]
}

rename set_input_delay   ::check_views::set_input_delay
rename set_output_delay  ::check_views::set_output_delay
rename set_case_analysis ::check_views::set_case_analysis
proc set_input_delay {args} {
    ::check_views::set_input_delay {*}[::check_views::moved 1 $args]
}
proc set_output_delay {args} {
    ::check_views::set_output_delay {*}[::check_views::moved -1 $args]
}
proc set_case_analysis {value objects} {
    lappend ::check_views::constant {*}[::check_views::port_names $objects]
    ::check_views::set_case_analysis $value $objects
}

# ============================================================================
# Routed tile
# ============================================================================

if {$side eq "tile"} {
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $lib_files($corner) $macro_libs] {
        read_liberty $lib
    }
    read_def $::env(LAYOUT_DEF)
    set block [ord::get_db_block]

    # Parasitics come before the SDC, because the reference register is
    # chosen on extracted arrivals while the SDC is read.
    source [file join $::env(TECH_DIR) rc.tcl]
    read_spef $::env(SPEF_FILE)

    set macro_masters {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            lappend macro_masters [[$inst getMaster] getName]
        }
    }
    set ::check_views::macro_masters [lsort -unique $macro_masters]

    set clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # Groups by the edge that each pin sits on, scan ports apart
    set die [$block getDieArea]
    set port_groups [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $name in $clocks || $name in $::check_views::constant} {
            continue
        }
        set box [$bterm getBBox]
        set distances [list \
            West  [expr {[$box xMin] - [$die xMin]}] \
            East  [expr {[$die xMax] - [$box xMax]}] \
            South [expr {[$box yMin] - [$die yMin]}] \
            North [expr {[$die yMax] - [$box yMax]}]]
        set group [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        if {[string match scan_in* $name] || [string match scan_out* $name]} {
            set group scan
        }
        if {$name ni $::check_views::budgeted} {
            set group async
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        dict set port_groups $name [list $group $direction]
    }

    # Clock arrivals at the register and macro clock pins, as the clock
    # tree check takes them, and at the pin that the port budgets count from
    set macro_clock_pins {}
    foreach master $::check_views::macro_masters {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$master"]] {
            if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
                lappend macro_clock_pins $pin
            }
        }
    }
    set clock_figures [dict create]
    foreach clock $clocks {

        # Sinks by name, because the timer already lists the macro clock
        # pins that carry checks (clk, rclk) among its registers
        set sinks [dict create]
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            dict set sinks [get_full_name $pin] $pin
        }
        if {$clock eq "core_clk"} {
            foreach pin $macro_clock_pins {
                dict set sinks [get_full_name $pin] $pin
            }
        }
        set macro_sinks 0
        foreach pin $macro_clock_pins {
            if {[dict exists $sinks [get_full_name $pin]]} {
                incr macro_sinks
            }
        }

        # Clock gates pass the clock on and are no sinks
        set gates 0
        foreach cell $clock_gate_cells {
            set instances [get_cells -quiet -filter "ref_name==$cell" *]
            if {![llength $instances]} {
                continue
            }
            foreach pin [get_pins -of_objects $instances -filter "direction==input"] {
                if {$clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
                    incr gates
                }
            }
        }

        set sinks [dict values $sinks]
        set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {![info exists ::check_views::reference($clock)]} {
            puts "check_views: the SDC gives $clock no reference register"
            exit 1
        }
        set reference [get_pins $::check_views::reference($clock)]
        dict set clock_figures $clock [list \
            sinks     [llength $arrivals] \
            flops     [expr {[llength $arrivals] - $macro_sinks}] \
            macros    $macro_sinks \
            gates     $gates \
            earliest  [lindex $arrivals 0] \
            mean      $mean \
            latest    [lindex $arrivals end] \
            reference [get_full_name $reference] \
            sdc_reference $::check_views::sdc_reference($clock) \
            late      [get_property $reference arrival_max_rise] \
            early     [get_property $reference arrival_min_rise]]
    }

    set slacks [group_slacks $port_groups]

    set out [open $tile_file w]
    puts $out [list corner $corner]
    puts $out [list clocks $clock_figures]
    puts $out [list ports $port_groups]
    puts $out [list slacks $slacks]
    close $out

    dict for {clock figures} $clock_figures {
        dict with figures {
            puts [format "%-8s %s  %5d sinks  earliest %6.1f  mean %6.1f  latest %6.1f  skew %5.1f ps" \
                $clock $corner $sinks $earliest $mean $latest [expr {$latest - $earliest}]]
            puts [format "%-8s %s  sinks: %d flip-flop and %d macro clock pins, each once; %d clock gates not counted" \
                $clock $corner $flops $macros $gates]
            puts [format "%-8s %s  budgets count from %s, late %.1f, early %.1f ps (SDC's choice %s)" \
                $clock $corner $reference $late $early $sdc_reference]
        }
    }
    dict for {key slack} $slacks {
        puts [format "tile %-6s %-4s %s %s %s" {*}$key $corner $check $slack]
    }
    exit 0
}

# ============================================================================
# View in a wrapper
# ============================================================================

set tile_in [open $tile_file]
set tile [dict create {*}[read $tile_in]]
close $tile_in
if {[dict get $tile corner] ne $corner} {
    puts "check_views: $tile_file holds corner [dict get $tile corner], not $corner"
    exit 1
}

# The abstract gives the pins of the wrapper, so it must read and match
# the timing view.
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster trsv_tile]
if {$master eq "NULL"} {
    puts "check_views: no trsv_tile in $::env(VIEW_LEF)"
    exit 1
}
foreach lib [concat $lib_files($corner) $macro_libs] {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$mterm getName]
    set direction [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
        dict set buses $base [list $direction $width]
    } else {
        dict set buses $name [list $direction 0]
    }
}

set wrapper_file [file join $check_dir wrapper_$corner.v]
set wrapper [open $wrapper_file w]
puts $wrapper "module trsv_tile_wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
    lassign $entry direction width
    if {$width > 0} {
        puts $wrapper "  $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
        puts $wrapper "  $direction $name;"
    }
}
set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
puts $wrapper "  trsv_tile u_tile ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_file
link_design trsv_tile_wrapper

# ============================================================================
# Budgets at the wrapper ports
# ============================================================================

# The budgets count from the clock arrival at the pin that the tile's SDC
# chose. The wrapper has no tree, so each port delay is moved by that
# arrival, late for -max and early for -min, as the tile's run applied it.
# The SDC is read without the sign-off helper, which would find no
# registers here, and keeps its derates, which the view's delay arcs lack.
dict for {clock figures} [dict get $tile clocks] {
    set ::check_views::shift($clock,max) [dict get $figures late]
    set ::check_views::shift($clock,min) [dict get $figures early]
}

proc at_mean_arrival {clock} {
    return [list -clock $clock]
}

set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc [file join $check_dir wrapper_$corner.sdc]
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
    if {![string match "source *" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out

set clock_tree_built 1
read_sdc $view_sdc

# ============================================================================
# Comparison
# ============================================================================

set port_groups [dict get $tile ports]
set view_slacks [group_slacks $port_groups]
set tile_slacks [dict get $tile slacks]

set faults 0
puts [format "%-6s %-4s %-6s %-6s %10s %10s %9s  %s" group dir corner check tile_ps view_ps diff_ps result]
set order {West East North South scan async}
set keys [lsort -command {apply {{a b} {
    global order
    set rank [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    expr {$rank != 0 ? $rank : [string compare [lindex $a 1] [lindex $b 1]]}
}}} [dict keys $tile_slacks]]
foreach key $keys {
    set tile_slack [dict get $tile_slacks $key]
    set view_slack [expr {[dict exists $view_slacks $key] ? [dict get $view_slacks $key] : "missing"}]
    if {[lindex $key 0] eq "async"} {
        set difference -
        if {[string is double -strict $tile_slack] && [string is double -strict $view_slack]} {
            set difference [format %+.1f [expr {$view_slack - $tile_slack}]]
        }
        set result "not judged"
    } elseif {$tile_slack eq "none" && $view_slack eq "none"} {
        set difference -
        set result pass
    } elseif {$tile_slack eq "none" || $view_slack eq "none" || $view_slack eq "missing"} {
        set difference -
        set result FAIL
    } else {
        set difference [format %+.1f [expr {$view_slack - $tile_slack}]]
        set result [expr {abs($view_slack - $tile_slack) <= $tolerance ? "pass" : "FAIL"}]
    }
    foreach name {tile_slack view_slack} {
        if {[string is double -strict [set $name]]} {
            set $name [format %.1f [set $name]]
        }
    }
    if {$result eq "FAIL"} {
        incr faults
    }
    puts [format "%-6s %-4s %-6s %-6s %10s %10s %9s  %s" {*}$key $corner $check $tile_slack $view_slack $difference $result]
}

if {$faults} {
    puts "check_views: $corner FAIL, $faults groups outside $tolerance ps"
    exit 1
}
puts "check_views: $corner PASS, every group within $tolerance ps"
