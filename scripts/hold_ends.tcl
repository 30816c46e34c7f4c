# ============================================================================
# hold_ends.tcl : hold slack at FF of every path end
# ============================================================================

source [file join $::env(TECH_DIR) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_files(FF) $macro_libs] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Hold buffers out, or the extracted wires
# ============================================================================

# Without parasitics the stage DEF is timed on placement estimates, as the
# flow timed it before its hold repair. The hold buffers that the stage put
# in are taken out again first.
set block [ord::get_db_block]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source [file join $::env(TECH_DIR) rc.tcl]
    set holds {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]} [$inst getName]]} {
            lappend holds [$inst getName]
        }
    }
    set before [llength [$block getInsts]]
    puts "hold_ends: [llength $holds] hold buffers in [file tail $::env(LAYOUT_DEF)]"

    # remove_buffers without a valid instance takes out every buffer, so
    # the count is checked after.
    if {[llength $holds]} {
        remove_buffers {*}$holds
    }
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $holds]} {
        puts "hold_ends: FAIL $removed buffers removed, [llength $holds] hold buffers asked for"
        exit 1
    }
    estimate_parasitics -placement
}

# ============================================================================
# Slack of every end
# ============================================================================

# Register and clock gate inputs, macro inputs and output ports, in ps
set ends [all_registers -data_pins]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$inst isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                lappend ends [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set ends [concat $ends [get_ports [all_outputs]]]

set channel [open $::env(SLACK_FILE) w]
puts $channel "# hold slack at FF, ps, of [file tail $::env(LAYOUT_DEF)]"
set count 0
set timed 0
foreach end [lsort -unique $ends] {
    set slack [get_property $end slack_min]
    if {$slack eq "" || abs($slack) > 1e20} {
        puts $channel "[get_full_name $end] unconstrained"
    } else {
        puts $channel [format "%s %.2f" [get_full_name $end] $slack]
        incr timed
    }
    incr count
}
close $channel
puts "hold_ends: $count ends, $timed timed, written to $::env(SLACK_FILE)"
if {!$timed} {
    puts "hold_ends: FAIL no end is timed"
    exit 1
}
