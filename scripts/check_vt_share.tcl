# ============================================================================
# check_vt_share.tcl : SLVT share of the final netlist's cells
# ============================================================================

set netlist   $::env(NETLIST)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35}]
source [file join $::env(TECH_DIR) tech.tcl]

# Tap, fill and decap cells have no Liberty view and no function. They are
# named in the setup in RVT and placed in every flavour.
set physical {}
foreach cell [concat $tap_cells $fill_cells] {
    lappend physical [regsub {_ASAP7_75t_R$} $cell {}]
}

# ============================================================================
# Instances by master
# ============================================================================

set masters [dict create]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
        if {$master ne "module"} {
            dict incr masters $master
        }
    }
}
close $channel

# ============================================================================
# Flavour counts
# ============================================================================

set counts [dict create LVT 0 RVT 0 SLVT 0]
set left_out [dict create physical 0 other 0]
set others {}
dict for {master count} $masters {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base tag]} {
        dict incr left_out other $count
        lappend others $master
        continue
    }
    if {$base in $physical} {
        dict incr left_out physical $count
        continue
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $tag] $count
}

set cells 0
dict for {flavour count} $counts {
    incr cells $count
}
if {$cells == 0} {
    puts "FAIL no standard cells found in $netlist"
    puts "check_vt_share: FAIL"
    exit 1
}

puts [format "%-10s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-10s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-10s %8d" total $cells]
puts [format "left out   %8d tap, fill and decap (%s)" [dict get $left_out physical] [join $physical {, }]]
puts [format "left out   %8d other (%s)" [dict get $left_out other] [join [lsort $others] {, }]]

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "SLVT share %.1f%%, limit %s%%" $share $limit_pct]
if {$share > $limit_pct} {
    puts [format "FAIL SLVT share %.1f%% over %s%%" $share $limit_pct]
    puts "check_vt_share: FAIL"
    exit 1
}
puts "check_vt_share: PASS"
