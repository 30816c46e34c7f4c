# ============================================================================
# edit.tcl : reuse_off on spare cells, connections only
# ============================================================================

source [file join $::env(FLOW_DIR) corners.tcl]
set out_dir $::env(STAGE_DIR)
load_stage $::env(BASE_DB) 1
read_spef $::env(BASE_SPEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Lookups
# ============================================================================

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no cell driver"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

# ============================================================================
# Spare pool
# ============================================================================

# A NAND2 is taken as a NAND2, as an AOI22 whose B inputs stay tied low, or
# as an OAI22 whose A2 and B2 inputs are moved to the low tie.
set spare_pool {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group label]} {
        lappend spare_pool [list $inst $group $label]
    }
}
set taken {}
set touched_nets [dict create]
set removed_nets {}
set report {}

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc take_spare {labels point purpose} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach entry $::spare_pool {
        lassign $entry inst group label
        if {$label ni $labels || [dict exists $::taken [$inst getName]]} {
            continue
        }
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of $labels for $purpose"
    }
    lassign $best inst group label
    dict set ::taken [$inst getName] [list $group $label $purpose]
    $inst setDoNotTouch 0
    lappend ::report [format "%-26s %-6s %-28s %7s um  %s" [$inst getName] $label $purpose \
        [microns $best_distance] [[$inst getMaster] getName]]
    return $inst
}

# The spare's input leaves its tie net, whose wires then reach a pin of
# another net and must be routed again.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc group_tie {inst level} {
    set group [lindex [dict get $::taken [$inst getName]] 0]
    set net [$::block findNet "${group}_$level"]
    if {$net eq "NULL"} {
        error "eco: no tie net ${group}_$level"
    }
    return $net
}

# Two-input NAND from a taken spare; returns the output pin name
proc nand_pins {inst} {
    set label [lindex [dict get $::taken [$inst getName]] 1]
    switch -- $label {
        nand2 {
            return {A B Y}
        }
        aoi22 {
            return {A1 A2 Y}
        }
        oai22 {
            set low [group_tie $inst low]
            join_pin $inst A2 $low
            join_pin $inst B2 $low
            return {A1 B1 Y}
        }
    }
    error "eco: [$inst getName] is no NAND"
}

# ============================================================================
# Logic that the patch joins
# ============================================================================

set counters_run  [find_inst {u_csr.counters_run$_SDFFE_PP1P_}]
set control_next  [driver_of [pin_net $counters_run D]]
set reset_high    [pin_net $control_next C]
set write_control_n [pin_net $control_next A2]
set write_data_2  [find_inst {u_cdc.core_write_data[2]$_DFFE_PP_}]
set write_data_2n [pin_net $write_data_2 QN]
set core_bypass   [find_inst u_core_reset.u_bypass]
set test_mode_net [pin_net $core_bypass A1]
set response_2    [find_inst {u_cdc.response_data[2]$_DFFE_PP_}]
set response_inv  [driver_of [pin_net $response_2 D]]
set read_data_2n  [pin_net $response_inv A]
set address_is_control_n [$block findNet {u_cdc._088_}]
if {$address_is_control_n eq "NULL"} {
    error "eco: no net u_cdc._088_"
}

# The nets must have the functions that the patch assumes: counters_run
# sets on reset, the inverter before response bit 2 and the test-mode pin
# of the reset bypass.
if {[[$control_next getMaster] getName] ne "AO221x1_ASAP7_75t_R"} {
    error "eco: counters_run is driven by [[$control_next getMaster] getName]"
}
if {![string match INV* [[$response_inv getMaster] getName]]} {
    error "eco: response_data\[2\] is driven by [[$response_inv getMaster] getName]"
}
set address_driver [driver_of $address_is_control_n]
set write_nand     [driver_of $write_control_n]
if {![string match INV* [[$address_driver getMaster] getName]]
    || [[pin_net $address_driver A] getName] ne [[pin_net $write_nand B] getName]} {
    error "eco: u_cdc._088_ is not the inverted CONTROL address decode of write_control"
}

# ============================================================================
# CONTROL bit 2
# ============================================================================

set csr_point [center $counters_run]

# reuse_off <= reset ? 0 : (write_control ? write_data[2] : reuse_off)
set flop      [take_spare dff   $csr_point "reuse_off register"]
set write_inv [take_spare inv1  [center $flop] "write_control"]
set hold_mux  [take_spare ao22  [center $flop] "next value, inverted"]
set next_nor  [take_spare nor2  [center $flop] "next value with reset"]

set reuse_off_n   [new_net eco_reuse_off_n]
set write_control [new_net eco_write_control]
set next_n        [new_net eco_reuse_off_next_n]
set next_value    [new_net eco_reuse_off_next]

join_pin $write_inv A $write_control_n
[$write_inv findITerm Y] connect $write_control

join_pin $hold_mux A1 $write_control
join_pin $hold_mux A2 $write_data_2n
join_pin $hold_mux B1 $write_control_n
join_pin $hold_mux B2 $reuse_off_n
[$hold_mux findITerm Y] connect $next_n

join_pin $next_nor A $reset_high
join_pin $next_nor B $next_n
[$next_nor findITerm Y] connect $next_value

join_pin $flop D $next_value
[$flop findITerm QN] connect $reuse_off_n

# Read-back: bit 2 = inverted mux output, or CONTROL selected and reuse_off
set read_back [take_spare oai22 [center $response_2] "read data bit 2"]
set read_data_2 [new_net eco_read_data_2]
join_pin $read_back A1 $address_is_control_n
join_pin $read_back A2 $reuse_off_n
join_pin $read_back B1 $read_data_2n
join_pin $read_back B2 [group_tie $read_back low]
[$read_back findITerm Y] connect $read_data_2
set old_d [pin_net $response_2 D]
[$response_2 findITerm D] disconnect
[$response_2 findITerm D] connect $read_data_2

# The inverter that drove bit 2 is left with its output open and its input
# on the low tie of the read-back gate's group, as a spare is.
[$response_inv findITerm Y] disconnect
lappend removed_nets [$old_d getName]
odb::dbNet_destroy $old_d
join_pin $response_inv A [group_tie $read_back low]
lappend report [format "%-26s %-6s %-28s" [$response_inv getName] freed "read data bit 2, replaced"]

# kept_off_n = ~reuse_off | test_mode, from a copy of the register that
# drives nothing else, because the lanes need the value early in the cycle
set flop_copy [take_spare dff [center $flop] "reuse_off copy for the lanes"]
set copy_n    [new_net eco_reuse_off_copy_n]
join_pin $flop_copy D $next_value
[$flop_copy findITerm QN] connect $copy_n

set effective  [take_spare oa22 [center $flop_copy] "not reuse_off or test_mode"]
set kept_off_n [new_net eco_kept_off_n]
join_pin $effective A1 $copy_n
join_pin $effective A2 $test_mode_net
[$effective findITerm Y] connect $kept_off_n

# ============================================================================
# Kept-word valid bits
# ============================================================================

# Each valid flop's QN feeds three AO221 C pins, the word tag compares of
# the two returns and of the entering entry, where the inverted bit stands
# for a miss. Those readers move to NAND(valid, kept_off_n). The flop's own
# next-state logic and the scan chain keep the flop's output.
proc lane_readers {lane} {
    set lane_readers {}
    for {set place 0} {$place < 8} {incr place} {
        set flop [find_inst "u_fetch.g_lane\[$lane\].u_buffer.kept_valid\[$place\]\$_SDFFE_PP0P_"]
        set valid_n [pin_net $flop QN]
        set readers {}
        set valid ""
        foreach iterm [$valid_n getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match AO221* [$master getName]] && $pin eq "C"} {
                lappend readers $iterm
            } elseif {[string match INVx* [$master getName]] && $valid eq ""} {
                set valid [pin_net [$iterm getInst] Y]
            }
        }
        if {[llength $readers] != 3} {
            error "eco: [$flop getName] has [llength $readers] tag compare readers, not 3"
        }
        lappend lane_readers [list $place $flop $valid_n $valid $readers]
    }
    return $lane_readers
}

proc readers_center {readers} {
    set sx 0
    set sy 0
    foreach iterm $readers {
        lassign [center [$iterm getInst]] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $readers]}] [expr {$sy / [llength $readers]}]
}

proc lane_center {entries} {
    set points {}
    foreach entry $entries {
        lappend points {*}[lindex $entry 4]
    }
    readers_center $points
}

set lanes {}
foreach lane {3 2 0 1} {
    dict set lanes $lane [lane_readers $lane]
}

# ============================================================================
# Control net with repeaters
# ============================================================================

# The OA22 drives one INVx4 beside it, which drives kept_off to one INVx4
# in each lane, up to 170 um away. Each of those drives its lane's masks.
set trunk    [take_spare inv4 [center $effective] "kept_off trunk"]
set kept_off [new_net eco_kept_off]
join_pin $trunk A $kept_off_n
[$trunk findITerm Y] connect $kept_off

foreach lane {3 2 0 1} {
    set repeater [take_spare inv4 [lane_center [dict get $lanes $lane]] "kept_off_n of lane $lane"]
    set lane_net [new_net "eco_kept_off_n_$lane"]
    join_pin $repeater A $kept_off
    [$repeater findITerm Y] connect $lane_net
    dict set lane_nets $lane $lane_net
}

# ============================================================================
# Masks
# ============================================================================

foreach lane {3 2 0 1} {
    set lane_net [dict get $lane_nets $lane]
    foreach entry [dict get $lanes $lane] {
        lassign $entry place flop valid_n valid readers
        set point [readers_center $readers]
        set gate [take_spare {nand2 aoi22 oai22} $point "mask lane $lane place $place"]
        if {$valid eq ""} {
            set inverter [take_spare inv1 $point "valid lane $lane place $place"]
            set valid [new_net "eco_kept_valid_${lane}_$place"]
            join_pin $inverter A $valid_n
            [$inverter findITerm Y] connect $valid
        }
        lassign [nand_pins $gate] in_valid in_off out
        set live_n [new_net "eco_kept_live_n_${lane}_$place"]
        join_pin $gate $in_valid $valid
        join_pin $gate $in_off $lane_net
        [$gate findITerm $out] connect $live_n
        touch $valid_n
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $live_n
        }
    }
}

# ============================================================================
# Wires of the touched nets
# ============================================================================

# Every net whose pins changed loses its wires. The router gives them new
# ones and holds every other net as it is.
set channel [open [file join $out_dir touched_nets.txt] w]
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
}
close $channel

set channel [open [file join $out_dir removed_nets.txt] w]
foreach name $removed_nets {
    puts $channel $name
}
close $channel

set channel [open [file join $out_dir spares_taken.txt] w]
puts $channel "# spares_taken.txt : written by eco/edit.tcl"
puts $channel [format "%-26s %-6s %-28s %10s  %s" instance kind use distance cell]
foreach line $report {
    puts $channel $line
}
close $channel
puts "eco: [dict size $taken] spares taken, [dict size $touched_nets] nets touched"

write_db  [file join $out_dir eco_edit.odb]
write_def [file join $out_dir eco_edit.def]
write_verilog [file join $out_dir eco_edit.v]
