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
puts $channel "core_cells $cells"
dict for {flavour count} $counts {
    puts $channel [format "share_%-2s %5.1f" $flavour [expr {100.0 * $count / $cells}]]
}
close $channel
