# ============================================================================
# macros.tcl : macro placement from the data flow
# ============================================================================

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name {include *} {exclude ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master_name || ![string match $include $name]} {
            continue
        }
        if {$exclude ne "" && [string match $exclude $name]} {
            continue
        }
        lappend found $name
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc signal_pins {master_name} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# ============================================================================
# Groups
# ============================================================================

set lane_fifos  [macros_of fakeregfile_64x64 * $::env(MACRO_ROB_PATTERN)]
set rob_macros  [macros_of fakeregfile_64x64 $::env(MACRO_ROB_PATTERN)]
set cache_banks [macros_of fakeregfile_128x64]
set park_banks  [macros_of fakeram_256x64]

foreach {group count} [list lane_fifos 4 rob_macros 2 cache_banks 8 park_banks 4] {
    if {[llength [set $group]] != $count} {
        error "macros: $group has [llength [set $group]] instances, expected $count"
    }
}

lassign [master_size fakeregfile_64x64]  fifo_width  fifo_height
lassign [master_size fakeregfile_128x64] bank_width  bank_height
lassign [master_size fakeram_256x64]     park_width  park_height

# ============================================================================
# Channel widths
# ============================================================================

# Facing pair: the nets of both pin edges leave by the channel's mouth on
# the vertical layers M3, M5 and M7, of whose tracks a share is theirs.
set vertical_tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical_tracks_per_um [expr {$vertical_tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set usable_tracks_per_um [expr {$vertical_tracks_per_um * $::env(CHANNEL_TRACK_SHARE)}]

proc pair_channel {pins_each} {
    set width [expr {2.0 * $pins_each / $::usable_tracks_per_um}]
    expr {ceil($width / 0.432) * 0.432}
}

# Edge facing the band: the nets cross the channel on horizontal layers,
# so the channel only holds the hold buffers on the macro's inputs.
set hold_master [[ord::get_db] findMaster [lindex $hold_cells 0]]
set hold_buffer_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]

proc edge_channel {inputs edge_length} {
    set area [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $::hold_buffer_area}]
    set width [expr {$area / ($edge_length * $::env(CHANNEL_DENSITY))}]
    expr {ceil($width / 0.432) * 0.432}
}

proc pin_count {master_name {direction ""}} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "" || [$mterm getIoType] eq $direction} {
            incr count
        }
    }
    return $count
}

set fifo_pins   [pin_count fakeregfile_64x64]
set fifo_inputs [pin_count fakeregfile_64x64 INPUT]
set bank_pins   [pin_count fakeregfile_128x64]
set park_pins   [pin_count fakeram_256x64]

set fifo_channel [edge_channel $fifo_inputs $fifo_height]
set rob_channel  [edge_channel $fifo_inputs $fifo_height]
set bank_channel [pair_channel $bank_pins]
set park_channel [pair_channel $park_pins]

# ============================================================================
# Positions
# ============================================================================

# Lower left corners go on a grid of 0.432 by 2.16 um from the core origin,
# where sites, rows and the M4 and M5 tracks all agree with the macros' pins.
proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# Each entry: instance, lower-left x and y in um, orientation. MY turns the
# pin edge (west in R0) to the east.
set placements {}
set channels {}

# Lane FIFOs: the west column, flush with the north edge, pins east
set y $core_uy
foreach name $lane_fifos {
    set y [snap_down [expr {$y - $fifo_height}] $core_ly 2.16]
    lappend placements [list $name $core_lx $y MY]
}
set band_lx [snap_up [expr {$core_lx + $fifo_width + $fifo_channel}] $core_lx 0.432]
lappend channels [list [expr {$core_lx + $fifo_width}] $y $band_lx $core_uy]

# Mirrored pairs: the left macro faces east, the right one west, and pairs
# stand back to back.
proc place_pairs {names width height channel x y} {
    set entries {}
    foreach {left right} $names {
        lappend entries [list $left $x $y MY]
        set channel_lx [expr {$x + $width}]
        set x [snap_up [expr {$x + $width + $channel}] $::core_lx 0.432]
        lappend ::channels [list $channel_lx $y $x [expr {$y + $height}]]
        lappend entries [list $right $x $y R0]
        set x [snap_up [expr {$x + $width}] $::core_lx 0.432]
    }
    return [list $entries $x]
}

# North row: cache banks 0 to 3
set north_y [snap_down [expr {$core_uy - $bank_height}] $core_ly 2.16]
lassign [place_pairs [lrange $cache_banks 0 3] $bank_width $bank_height $bank_channel $band_lx $north_y] \
    entries north_end
set placements [concat $placements $entries]

# South row: parked store, then cache banks 4 to 7
lassign [place_pairs $park_banks $park_width $park_height $park_channel $band_lx $core_ly] entries x
set placements [concat $placements $entries]
lassign [place_pairs [lrange $cache_banks 4 7] $bank_width $bank_height $bank_channel $x $core_ly] \
    entries south_end
set placements [concat $placements $entries]

# ROB: flush with the east edge around the middle, pins west
set rob_x [snap_down [expr {$core_ux - $fifo_width}] $core_lx 0.432]
set rob_y [snap_down [expr {($core_ly + $core_uy) / 2.0}] $core_ly 2.16]
set rob_low_y [snap_down [expr {$rob_y - $fifo_height}] $core_ly 2.16]
lappend placements [list [lindex $rob_macros 0] $rob_x $rob_y R0]
lappend placements [list [lindex $rob_macros 1] $rob_x $rob_low_y R0]
lappend channels [list [expr {$rob_x - $rob_channel}] $rob_low_y $rob_x [expr {$rob_y + $fifo_height}]]

foreach entry $placements {
    lassign $entry name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Legality
# ============================================================================

source [file join $::env(FLOW_DIR) macro_rules.tcl]
set faults [macro_faults]

set channel [open [file join $out_dir macros.txt] w]
puts $channel [format "vertical_tracks_per_um  %8.2f" $vertical_tracks_per_um]
puts $channel [format "usable_tracks_per_um    %8.2f" $usable_tracks_per_um]
puts $channel [format "hold_buffer_area_um2    %8.4f" $hold_buffer_area]
puts $channel [format "fifo_channel_um         %8.3f  (%d inputs)" $fifo_channel $fifo_inputs]
puts $channel [format "rob_channel_um          %8.3f  (%d inputs)" $rob_channel $fifo_inputs]
puts $channel [format "bank_channel_um         %8.3f  (2 x %d pins)" $bank_channel $bank_pins]
puts $channel [format "park_channel_um         %8.3f  (2 x %d pins)" $park_channel $park_pins]
puts $channel [format "south_row_end_um        %8.3f  (core ends at %.3f)" $south_end $core_ux]
foreach entry $placements {
    set inst [$block findInst [lindex $entry 0]]
    set box [$inst getBBox]
    puts $channel [format "%-44s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $channel

if {[llength $faults]} {
    error "macros: illegal placement\n[join $faults \n]"
}

# ============================================================================
# Channel keep-outs
# ============================================================================

# A channel narrower than the tapped-row minimum serves routing. A soft
# keep-out holds global placement out of it; the legalizer may still put a
# cell there, on rows that keep their end taps.
set channel [open [file join $out_dir macros.txt] a]
foreach box $channels {
    lassign $box lx ly ux uy
    set width [expr {$ux - $lx}]
    set blocked [expr {$width < $::env(TAP_ROW_MIN)}]
    if {$blocked} {
        set keep_out [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] \
            [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
        $keep_out setSoft
    }
    puts $channel [format "channel %9.3f %9.3f %9.3f %9.3f  width %7.3f  %s" \
        $lx $ly $ux $uy $width [expr {$blocked ? "kept out" : "open"}]]
}
close $channel
