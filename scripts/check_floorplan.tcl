# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
# openroad -exit -no_init scripts/check_floorplan.tcl
# Environment: PLACED_DEF, FLOORPLAN_DEF, TECH_DIR, and optionally
# CONFIG_MK and LIMITS_TOML.

proc setting {text name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        error "check_floorplan: $name is not set"
    }
    return $value
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set config_mk  [expr {[info exists ::env(CONFIG_MK)] ? $::env(CONFIG_MK) : "flow/config.mk"}]
set limits     [expr {[info exists ::env(LIMITS_TOML)] ? $::env(LIMITS_TOML) : "signoff/trsv_tile.limits.toml"}]
set config     [read_file $config_mk]
set limit_text [read_file $limits]

source [file join $::env(TECH_DIR) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

# ============================================================================
# Settings against the specification
# ============================================================================

regexp -line {^top_layer\s*=\s*"(\S+)"} $limit_text -> spec_top_layer
regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limit_text -> spec_supply_layer
if {[setting $config MAX_ROUTING_LAYER] ne $spec_top_layer} {
    fault "settings: MAX_ROUTING_LAYER is [setting $config MAX_ROUTING_LAYER], the specification's top signal layer is $spec_top_layer"
}
if {[setting $config PDN_PIN_LAYER] ne $spec_supply_layer} {
    fault "settings: PDN_PIN_LAYER is [setting $config PDN_PIN_LAYER], the specification's supply layer is $spec_supply_layer"
}
if {[setting $config CORE_UTILIZATION] != 52} {
    fault "settings: CORE_UTILIZATION is [setting $config CORE_UTILIZATION], not 52"
}
if {[setting $config SCAN_CHAINS_CORE] != 7 || [setting $config SCAN_CHAINS_RING] != 1} {
    fault "settings: scan chains are not seven on core_clk and one on ring_clk"
}

# ============================================================================
# Outline and utilization at the floorplan
# ============================================================================

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $tap_cells} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f %%" \
    $core_width $core_height $aspect $utilization]
# The outline is fixed at RTL freeze, from 52% of the frozen RTL. Later RTL
# changes fill the same core, so a frozen core is held to its size and the
# utilization is only reported.
set frozen_width  [setting $config CORE_WIDTH]
set frozen_height [setting $config CORE_HEIGHT]
if {$frozen_width ne "" && $frozen_height ne ""} {
    if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
        fault [format "outline: core %.2f x %.2f um, frozen at %.2f x %.2f um" \
            $core_width $core_height $frozen_width $frozen_height]
    }
} elseif {abs($utilization - 52.0) > 1.0} {
    fault [format "utilization: %.1f %% at the floorplan, target 52 %%" $utilization]
}
if {abs($aspect - 1.5) > 0.05} {
    fault [format "outline: aspect %.3f, target 1.5" $aspect]
}

# ============================================================================
# Placed design
# ============================================================================

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ============================================================================
# Macros: orientation, pin side, keep-outs
# ============================================================================

set halo [expr {round([setting $config MACRO_HALO] * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fault "macro: $name has orientation $orient"
    }
    set box [$inst getBBox]
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro: $name lies outside the core"
    }
}

# Lane FIFOs face east from the west edge; ROB macros face west from the
# east edge, within the 0.432 um placement grid.
set rob_pattern [setting $config MACRO_ROB_PATTERN]
set grid_step [expr {round(0.432 * $dbu)}]
foreach entry $macro_boxes {
    lassign $entry name lx ly ux uy orient
    set master [[$block findInst $name] getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} {
        continue
    }
    if {[string match $rob_pattern $name]} {
        if {$orient ne "R0" || [$core xMax] - $ux >= $grid_step} {
            fault "macro: ROB macro $name is not at the east edge facing west"
        }
    } elseif {$orient ne "MY" || $lx - [$core xMin] >= $grid_step} {
        fault "macro: lane FIFO $name is not at the west edge facing east"
    }
}

# No standard cell inside a macro's keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry $macro_boxes {
        lassign $entry name lx ly ux uy
        if {[$box xMax] > $lx - $halo && [$box xMin] < $ux + $halo &&
            [$box yMax] > $ly - $halo && [$box yMin] < $uy + $halo} {
            if {[[$inst getMaster] getName] ni $tap_cells} {
                incr intruders
                if {$intruders <= 5} {
                    fault "keep-out: [$inst getName] lies within the halo of $name"
                }
            }
            break
        }
    }
}
puts "macros: [llength $macro_boxes] placed, $intruders cells in keep-outs"

# ============================================================================
# Pins by side and layer
# ============================================================================

set sides {
    left   {hdr_* nz_*}
    right  {sol_*}
    top    {miss_*}
    bottom {ring_* core_clk ring_clk core_rst_n ring_rst_n scan_* test_mode}
}
set horizontal [setting $config IO_PLACER_H]
set vertical   [setting $config IO_PLACER_V]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "pin: $name has no shape"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [dict create \
        left   [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top   [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$side ne $wanted} {
        fault "pin: $name is on the $side edge, wanted $wanted"
    }
    set layers [expr {$side in {left right} ? $horizontal : $vertical}]
    if {$layer ni $layers} {
        fault "pin: $name is on $layer, wanted one of $layers"
    }
    incr pin_count
}
puts "pins: $pin_count checked"

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs($clock_x - $middle) > 0.05 * [$die dx]} {
    fault "pin: core_clk is [format %.1f [expr {($clock_x - $middle) / $dbu}]] um from the middle of the south edge"
}

# ============================================================================
# Supply pins and routing layers
# ============================================================================

set top_level [[[ord::get_db_tech] findLayer $spec_top_layer] getRoutingLevel]
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set pin_layers {}
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne [list $spec_supply_layer]} {
        fault "supply: $net pins are on [lsort -unique $pin_layers], wanted $spec_supply_layer"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    fault "layers: signal pin [$bterm getName] lies above $spec_top_layer"
                }
            }
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# Clock port that reaches a pin, back through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                foreach pin {CLK A} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        set next [[$inst findITerm $pin] getNet]
                        break
                    }
                }
                break
            }
        }
        set net $next
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# Scan inputs and output ports that a net reaches, through the buffers and
# inverter pairs that repair puts on the chains
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set no_end_pattern [setting $config SCAN_NO_END_PATTERN]
set chained [dict create]
set chain_count 0
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fault "scan: chain $index branches or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$index\]"} {
                fault "scan: chain $index ends on [$load getName]"
            }
            set ended 1
            break
        }
        set inst [$load getInst]
        dict set chained [$inst getName] $index
        lappend clocks [clock_root [$inst findITerm CLK]]
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        continue
    }
    incr chain_count
    set clocks [lsort -unique $clocks]
    set wanted [expr {$index < 7 ? "core_clk" : "ring_clk"}]
    if {$clocks ne [list $wanted]} {
        fault "scan: chain $index is clocked by $clocks, wanted $wanted"
    }
    if {[string match $no_end_pattern $last]} {
        fault "scan: chain $index ends on a synchronizer's first stage, $last"
    }
    puts [format "scan: chain %d %-8s %6d flops" $index $wanted $length]
}
if {$chain_count != 8} {
    fault "scan: $chain_count chains from scan_in to scan_out, wanted 8"
}

set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
if {$unchained} {
    fault "scan: $unchained scan flops are on no chain"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $faults]} {
    puts "check_floorplan: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_floorplan: PASS"
