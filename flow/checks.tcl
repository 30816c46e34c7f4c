# ============================================================================
# checks.tcl : constraints, macros and supplies of the placed design
# ============================================================================

source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) macro_rules.tcl]
set out_dir $::env(STAGE_DIR)
read_db $::env(PLACE_DB)
source [file join $::env(TECH_DIR) rc.tcl]
set block [ord::get_db_block]
set faults {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Every query in the SDC must find something. The queries are wrapped for
# the time of read_sdc, and an empty answer is recorded with its pattern.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(MODE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::original_$query $query
}
foreach entry $unmatched {
    lappend faults "constraint matches nothing: $entry"
}

# ============================================================================
# Unconstrained endpoints and clocks
# ============================================================================

estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose}

# Asynchronous inputs carry a set_max_delay bound instead of an input
# delay; every other port and endpoint must be timed.
set async_inputs $::env(ASYNC_INPUTS)
set heading ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        if {![string match "*missing set_input_delay*" $heading]} {
            lappend faults "check_setup: $heading"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[string match "*missing set_input_delay*" $heading] && $name in $async_inputs} {
        continue
    }
    lappend faults "check_setup: $heading $name"
}

# ============================================================================
# Macros
# ============================================================================

foreach fault [macro_faults] {
    lappend faults "macro: $fault"
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend faults "supply: [expr {$open_supplies - 10}] more supply pins not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $out_dir $net.grid.rpt]} message]} {
        lappend faults "supply: $net grid check failed: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

set mode [file rootname [file tail $::env(MODE_SDC)]]
set channel [open [file join $out_dir $mode.checks.txt] w]
puts $channel $setup_text
puts $channel "faults [llength $faults]"
foreach fault $faults {
    puts $channel "  $fault"
}
close $channel

if {[llength $faults]} {
    puts "checks ($mode): [llength $faults] faults"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "checks ($mode): clean"
