# ============================================================================
# finish.tcl : fill, final database and extracted timing
# ============================================================================

source [file join $::env(FLOW_DIR) corners.tcl]
set out_dir $::env(STAGE_DIR)
load_stage $::env(ROUTE_DB) 1
set block [ord::get_db_block]

# ============================================================================
# Fill and final check
# ============================================================================

# The fill list holds RVT cells only. Gaps beside LVT and SLVT cells need a
# filler of their own implant, so each fill cell is taken in all three.
set fillers {}
foreach cell $fill_cells {
    foreach flavour {R L SL} {
        set name [regsub {_R$} $cell _$flavour]
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend fillers $name
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Decap cells next to routed wires can break spacing, so the router's
# checker runs again after the fill.
set drc_file [file join $out_dir 6_final.drc.rpt]
detailed_route -check_only -output_drc $drc_file
set drc_count 0
if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $channel
}

# The router's patches are lost on extraction, so the results are written
# before it.
write_stage 6_final $out_dir
write_verilog [file join $out_dir 6_final.v]

# ============================================================================
# Scan chains
# ============================================================================

# The chain report of the final netlist, traced on it, for the scan shift
# simulation
source [file join $::env(FLOW_DIR) scan_chains.tcl]
write_chain_report $block [trace_chains $block [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_RING)}]] \
    [file join $out_dir scan_chains.txt]

# ============================================================================
# Spare cells
# ============================================================================

# Every spare must still be fixed, with each input on a tie cell and each
# flop on a driven clock net, or a later change could not use it.
set groups [dict create]
set spare_faults {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group_name label]} {
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend spare_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [[$candidate getInst] getMaster]
                }
            }
        }
        if {$driver eq ""} {
            lappend spare_faults "[$inst getName]/$pin is not driven"
        } elseif {$pin ne "CLK" && [$driver getName] ni $tie_cells} {
            lappend spare_faults "[$inst getName]/$pin is driven by [$driver getName]"
        }
    }
    lassign [$inst getLocation] x y
    if {![dict exists $groups $group_name]} {
        dict set groups $group_name [list $x $y [dict create]]
    }
    lassign [dict get $groups $group_name] group_x group_y cells
    dict incr cells $label
    dict set groups $group_name [list [expr {min($x, $group_x)}] [expr {min($y, $group_y)}] $cells]
}
if {![dict size $groups]} {
    lappend spare_faults "no spare cells in the layout"
}
if {[llength $spare_faults]} {
    error "spares: [llength $spare_faults] faults, such as [lindex $spare_faults 0]"
}

set dbu [$block getDbUnitsPerMicron]
set spare_count 0
set channel [open [file join $out_dir spare_cells.txt] w]
puts $channel "# spare_cells.txt : written by flow/finish.tcl from the final layout"
puts $channel [format "%-14s %9s %9s  %s" group x_um y_um cells]
foreach group_name [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group_name] x y cells
    set listed {}
    dict for {label count} $cells {
        lappend listed "$label:$count"
        incr spare_count $count
    }
    puts $channel [format "%-14s %9.3f %9.3f  %s" $group_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $listed " "]]
}
close $channel

# ============================================================================
# Extracted timing at both corners
# ============================================================================

# The kit has one set of extraction rules, used at both corners. The
# timer takes the extracted values only by way of the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $out_dir 6_final.spef]
read_spef [file join $out_dir 6_final.spef]
report_corners route $out_dir

# ============================================================================
# Cell flavours
# ============================================================================

set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr cells
    }
}

set channel [open [file join $out_dir route.summary.txt] a]
puts $channel "drc_violations $drc_count"
puts $channel "spare_groups [dict size $groups]"
puts $channel "spare_cells $spare_count"
puts $channel "core_cells $cells"
dict for {flavour count} $counts {
    puts $channel [format "share_%-2s %5.1f" $flavour [expr {100.0 * $count / $cells}]]
}
close $channel
