# ============================================================================
# synth.tcl : gatesyn synthesis of trsv_tile at SS
# ============================================================================
#
# gatesyn tools/synth.tcl SOURCES_F SDC TECH_DIR OUT_DIR THREADS

lassign $argv sources_file sdc_file tech_dir out_dir threads
source [file join $tech_dir tech.tcl]
file mkdir $out_dir
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first: the first Liberty sets the time unit to ps. The
# macros have a typical view only, in ns, and come last.
foreach lib $lib_files(SS) {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $dont_use_cells
flow_source [file join $tech_dir rc.tcl]

# AO32x1 is smaller than AO22x1 in this kit, so the mapper builds two-pair
# AND-OR gates from it with one pin doubled, on a register's true value.
# Every QN-only flop so read gets an INVx1. Without AO32x1 such gates are
# mapped as OAI22x1 on QN where that pays.
set_dont_use [get_lib_cells */AO32x1_ASAP7_75t_*]

# ============================================================================
# Design
# ============================================================================

set sources {}
set channel [open $sources_file r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel
read_rtl -top trsv_tile {*}$sources

# Registers pair by name with the RTL for the equivalence check and for
# signoff's register-level comparison. Constant and equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module boundaries are kept for the per-unit count and for readable
# names, with logic still optimised across them.
set_keep_hierarchy -all -across

# One tie cell per constant output, so that scan stitching can remove the
# ties on scan_out alone.
set_tie_cells -per_port -high [list [lindex $tie_cells 0] H] -low [list [lindex $tie_cells 1] L]

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates whose enable is constant in func mode would otherwise be
# removed, so every instantiated gate is held.
set gates [get_cells -hierarchical -filter "ref_name == [lindex $clock_gate_cells 0]" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The reset bypass gates keep their AND-OR form, so that case analysis on
# test_mode cuts the raw reset pin from the registers.
set bypass [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_R" *]
if {[llength $bypass] != 2} {
    error "expected 2 reset bypass gates, found [llength $bypass]"
}
set_dont_touch $bypass

# Register groups of 16 bits or more that the RTL writes under one enable
# are clocked through the kit's gate. Smaller groups keep their enable
# multiplexer, since a gate costs about two multiplexers. The gates' test
# enable is tied low here and taken to scan_en when the flops are swapped.
set_clock_gating -cells [lindex $clock_gate_cells 0] -min_bits 16

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort max -stages [file join $out_dir stages]
write_hints [file join $out_dir stages]

write_netlist -flat -paths [file join $out_dir trsv_tile.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir checks.txt]
write_register_record -flat [file join $out_dir registers.tsv]

# ============================================================================
# Cells per unit
# ============================================================================

# Units are the instances at the top of the hierarchy. Cells of the top
# itself count under trsv_tile.
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set channel [open [file join $out_dir trsv_tile.v] r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
        continue
    }
    set unit trsv_tile
    if {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
        regsub {\[[0-9]+\]$} $unit {} unit
    }
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set area [expr {$lib_cell eq "" ? 0.0 : [get_property $lib_cell area]}]
    set is_register [regexp {^(DFF|SDF)} $cell]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        dict incr flavours $flavour
    }
    set entry {0 0 0.0}
    if {[dict exists $counts $unit]} {
        set entry [dict get $counts $unit]
    }
    lassign $entry cells registers total_area
    dict set counts $unit [list [incr cells] [expr {$registers + $is_register}] [expr {$total_area + $area}]]
}
close $channel

set channel [open [file join $out_dir unit_counts.txt] w]
puts $channel [format "%-24s %8s %10s %12s" unit cells registers area_um2]
set all_cells 0
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] cells registers total_area
    puts $channel [format "%-24s %8d %10d %12.1f" $unit $cells $registers $total_area]
    incr all_cells $cells
}
puts $channel [format "%-24s %8d" total $all_cells]
puts $channel ""
set kit_cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-24s %8d %9.1f%%" $label [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / max(1, $kit_cells)}]]
}
close $channel
