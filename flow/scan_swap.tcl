# ============================================================================
# scan_swap.tcl : plain flops to scan flops
# ============================================================================

# DFFHQNx1 to x3 have the same pins as SDFHx1 to x3 plus SI and SE. The
# flops of reset_sync have asynchronous controls, no scan twin, and stay.
proc scan_enable_net {block} {
    set bterm [$block findBTerm scan_en]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_en]
        $bterm connect $net
    }
    return $net
}

set scan_enable [scan_enable_net $block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        if {[regexp {^(DFF|SDF)} $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    # swapMaster needs equal pin counts, so the flop is made anew under its
    # own name with its nets carried over.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set channel [open [file join $out_dir scan_swap.txt] w]
puts $channel "swapped $swapped"
puts $channel "kept [llength $kept]"
foreach line $kept {
    puts $channel "  $line"
}
close $channel
