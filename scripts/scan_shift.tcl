# ============================================================================
# scan_shift.tcl : chain map for the scan shift testbench
# ============================================================================
#
# tclsh scripts/scan_shift.tcl CHAIN_REPORT NETLIST OUT_FILE

if {[llength $argv] != 3} {
    puts stderr "usage: scan_shift.tcl CHAIN_REPORT NETLIST OUT_FILE"
    exit 2
}
lassign $argv report_file netlist_file out_file

# Instance names in the report carry Tcl escapes on their brackets.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# ============================================================================
# Chains from the stitching report
# ============================================================================

set channel [open $report_file r]
set chains {}
while {[gets $channel line] >= 0} {
    if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)} \
            $line -> index clock length first last]} {
        continue
    }
    dict set chains $index [list $clock $length [plain_name $first] [plain_name $last]]
}
close $channel

set chain_count [dict size $chains]
if {$chain_count != 8} {
    puts stderr "scan_shift: $chain_count chains in $report_file, expected 8"
    exit 1
}

# ============================================================================
# End flops in the netlist
# ============================================================================

# A name that the netlist lacks would only show as an elaboration error, so
# it is reported here by name.
set channel [open $netlist_file r]
set netlist [read $channel]
close $channel

set missing 0
dict for {index chain} $chains {
    lassign $chain clock length first last
    foreach name [list $first $last] {
        if {[string first "\\$name " $netlist] < 0} {
            puts stderr "scan_shift: chain $index flop $name is not in $netlist_file"
            incr missing
        }
    }
}
if {$missing} {
    exit 1
}

# ============================================================================
# Package and probe module
# ============================================================================

set lengths {}
set on_ring {}
set probes {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [dict get $chains $index] clock length first last
    lappend lengths $length
    lappend on_ring [expr {$clock eq "ring_clk"}]
    lappend probes "  assign first_qn\[$index\] = scan_shift_tb.dut.\\$first .QN;"
    lappend probes "  assign last_qn\[$index\]  = scan_shift_tb.dut.\\$last .QN;"
}

set channel [open $out_file w]
puts $channel "// Written by scripts/scan_shift.tcl from $report_file"
puts $channel ""
puts $channel "package scan_chain_map;"
puts $channel ""
puts $channel "  localparam int CHAINS = $chain_count;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit ON_RING \[CHAINS\] = '{[join $on_ring {, }]};"
puts $channel ""
puts $channel "endpackage"
puts $channel ""
puts $channel "module scan_chain_probes ("
puts $channel "  output logic \[7:0\] first_qn,"
puts $channel "  output logic \[7:0\] last_qn"
puts $channel ");"
puts $channel ""
puts $channel [join $probes \n]
puts $channel ""
puts $channel "endmodule"
close $channel

puts "scan_shift: $chain_count chains, lengths [join $lengths { }]"
