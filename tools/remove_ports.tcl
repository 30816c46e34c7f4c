# ============================================================================
# remove_ports.tcl : drop output ports from a netlist copy
# ============================================================================
#
# tclsh tools/remove_ports.tcl IN.v OUT.v PORT...
# The ports leave the top module's port list and become plain wires.

lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set channel [open $in_file r]
set text [read $channel]
close $channel

foreach port $ports {
    set in_list [regsub -all [string map [list PORT $port] {,\s*PORT\s*(?=[,)])}] $text {} text]
    incr in_list [regsub -all [string map [list PORT $port] {\(\s*PORT\s*,\s*}] $text {(} text]
    set declared [regsub -all [string map [list PORT $port] {\moutput(\s+\[[^\]]*\])?\s+PORT\s*;}] \
        $text [string map [list PORT $port] {wire\1 PORT;}] text]
    if {!$in_list || !$declared} {
        puts stderr "remove_ports: $port is not an output of $in_file"
        exit 1
    }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
