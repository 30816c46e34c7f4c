# ============================================================================
# cts.tcl : clock trees, macro clock pins and repair at both corners
# ============================================================================

source [file join $::env(FLOW_DIR) corners.tcl]
set out_dir $::env(STAGE_DIR)
load_stage $::env(PLACE_DB) 0
set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off asks for a buffer between every switching port and the logic.
# Constant ports and the clock inputs are left out.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# The scan outputs are constant in functional mode, where test_mode is held
# low, so buffer_ports passes them by. They switch in shift mode, and every
# output still driven by logic gets its buffer here.
set index 0
foreach port [get_ports -quiet [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
            -buffer_name output_buffer_$index -net_name output_net_$index
        incr index
    }
}
puts "cts: $index more output buffers"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Macro clock pins off the clock nets
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the
# tree and hung on the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "core_clk"} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
        }
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off core_clk"

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis \
    -buf_list  $clock_cells \
    -root_buf  [lindex $clock_cells end] \
    -max_skew  $::env(CTS_MAX_SKEW) \
    -max_slew  $::env(CTS_MAX_SLEW) \
    -apply_ndr none

# ============================================================================
# Macro clock pins onto the register tree
# ============================================================================

# Leaf drivers are tree buffers that clock core_clk registers and reach
# the port through buffers alone. A leaf behind a clock gate would stop
# the macro's clock with the gate.
proc ungated {inst clock_cells} {
    while {[[$inst getMaster] getName] in $clock_cells} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst $driver
    }
    return 0
}

set leaf_drivers {}
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
            if {[[$driver getMaster] getName] in $clock_cells && [ungated $driver $clock_cells]} {
                dict set leaf_drivers [$driver getName] $candidate
            }
        }
    }
}
if {![dict size $leaf_drivers]} {
    error "cts: no leaf buffers found on core_clk"
}

# A macro clock pin loads 25 fF, as much as a whole leaf cluster. Each
# macro therefore gets a buffer of its own, of the size of the nearest leaf
# buffer and on the same parent net, placed beside its clock pins, so that
# it sits at the depth of the register leaves.
set dbu [$block getDbUnitsPerMicron]
set by_macro [dict create]
foreach iterm $macro_clock_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}

set macro_buffer_least [lsearch -inline -glob $clock_cells BUFx8_*]
set report {}
set index 0
dict for {macro_name iterms} $by_macro {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name output} $leaf_drivers {
        lassign [[$output getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    set leaf [$best getInst]
    set parent_net [[$leaf findITerm A] getNet]

    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    set step [expr {2 * $dbu}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $step}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $step}]
    }

    # A leaf of a few registers may be the kit's smallest clock buffer, which
    # clocked a two-port macro (two pins of 25 fF) 30 ps after every register.
    # The macro's buffer is therefore never below BUFx8.
    set master [$leaf getMaster]
    if {[lsearch -exact $clock_cells [$master getName]] < [lsearch -exact $clock_cells $macro_buffer_least]} {
        set master [[ord::get_db] findMaster $macro_buffer_least]
    }
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    set macro_net [odb::dbNet_create $block "macro_clock_$index"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach iterm $iterms {
        $iterm connect $macro_net
    }
    lappend report [format "%-42s %-28s %-22s %6.1f um" $macro_name [$leaf getName] \
        [$master getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
set channel [open [file join $out_dir macro_clocks.txt] w]
puts $channel [join $report \n]
close $channel

# ============================================================================
# Trunk rule
# ============================================================================

# Trunk nets, which feed only tree buffers, get double spacing on the trunk
# layers. A wider trunk is not asked for, because the router writes such
# wires at the least width where the vias under them are narrower.
set trunk_layers [string map {- :} $::env(CTS_TRUNK_LAYERS)]
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]

set tree_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_cells} {
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict set tree_nets [$net getName] $net
        }
    }
}
set trunk_nets 0
dict for {name net} $tree_nets {
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_cells} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net $name
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# Neighbours in a chain that share a leaf see no skew on their shift path,
# so each chain is reordered within itself, keeping its members and end
# flops, before hold is repaired.
source [file join $::env(FLOW_DIR) scan_chains.tcl]
set chain_count [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_RING)}]
set stitched [trace_chains $block $chain_count]
set before {}
set chains {}
set removed 0
foreach chain $stitched {
    lappend before [chain_figures $chain]
    set chain [reorder_chain $chain]
    incr removed [restitch_chain $block $chain]
    lappend chains $chain
}
set traced [trace_chains $block $chain_count]
foreach chain $chains new $traced {
    if {$chain ne $new} {
        error "cts: a reordered chain does not trace as written"
    }
}
write_chain_report $block $traced [file join $out_dir scan_chains.txt] $before
puts "cts: chains reordered by clock leaf, $removed buffers of the old order removed"

# ============================================================================
# Constraints after the tree
# ============================================================================

# The SDC is read again so that the port delays count from the mean
# clock arrival at the registers, which now exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners cts_before_repair $out_dir

# ============================================================================
# Repair at both corners
# ============================================================================

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
buffer_async_inputs
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts $out_dir
report_cts -out_file [file join $out_dir cts.rpt]

write_stage 4_cts $out_dir
