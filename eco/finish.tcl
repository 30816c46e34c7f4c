# ============================================================================
# finish.tcl : final database, spares left and extracted timing
# ============================================================================

source [file join $::env(FLOW_DIR) corners.tcl]
set out_dir $::env(STAGE_DIR)
load_stage $::env(EDIT_DB) 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ============================================================================
# Wires of the touched nets
# ============================================================================

# The edited database keeps every other net's wires, and the touched nets
# get theirs from the routing session's records.
set encoder [odb::dbWireEncoder]
set wired 0
set channel [open $::env(ROUTE_WIRES) r]
foreach line [split [read $channel] \n] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        net {
            if {$wired} {
                $encoder end
            }
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                error "eco finish: net [lindex $fields 1] is missing or has wires"
            }
            $encoder begin [odb::dbWire_create $net]
            incr wired
        }
        path {
            $encoder newPath [$tech findLayer [lindex $fields 1]] ROUTED
        }
        point {
            if {[llength $fields] == 4} {
                $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
            } else {
                $encoder addPoint [lindex $fields 1] [lindex $fields 2]
            }
        }
        via {
            set via [$tech findVia [lindex $fields 1]]
            if {$via eq "NULL"} {
                error "eco finish: no via [lindex $fields 1]"
            }
            $encoder addTechVia $via
        }
        rect {
            $encoder addRect {*}[lrange $fields 1 4]
        }
        "" {
        }
        default {
            error "eco finish: record not understood: $line"
        }
    }
}
close $channel
if {$wired} {
    $encoder end
}
puts "eco finish: wires of $wired nets"

# ============================================================================
# Spares left
# ============================================================================

set taken [dict create]
set channel [open $::env(SPARES_TAKEN) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_g\S+)\s} $line -> name]} {
        dict set taken $name 1
    }
}
close $channel

# Every spare left must still be fixed, with each input on a tie cell and each flop on a
# driven clock net, or a later change could not use it.
set groups [dict create]
set spare_faults {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group_name label]} {
        continue
    }
    if {[dict exists $taken [$inst getName]]} {
        continue
    }
    if {$label ne "dff" && ![$inst isDoNotTouch]} {
        lappend spare_faults "[$inst getName] lost its dont-touch"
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
if {[llength $spare_faults]} {
    error "spares: [llength $spare_faults] faults, such as [lindex $spare_faults 0]"
}

set spare_count 0
set channel [open [file join $out_dir spare_cells.txt] w]
puts $channel "# spare_cells.txt : written by eco/finish.tcl, spares left after the change"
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
# Final check and database
# ============================================================================

check_placement -verbose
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

write_stage 6_final $out_dir
write_verilog [file join $out_dir 6_final.v]

# ============================================================================
# Extracted timing at both corners
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $out_dir 6_final.spef]
read_spef [file join $out_dir 6_final.spef]
report_corners route $out_dir

# New paths of the change, worst at each corner
set report [file join $out_dir eco_paths.rpt]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through [get_nets eco_*] \
            -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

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
puts $channel "spares_taken [dict size $taken]"
puts $channel "core_cells $cells"
dict for {flavour count} $counts {
    puts $channel [format "share_%-2s %5.1f" $flavour [expr {100.0 * $count / $cells}]]
}
close $channel
