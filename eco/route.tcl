# ============================================================================
# route.tcl : routes the touched nets, every other wire held
# ============================================================================

# The router rips up neighbours and clock trunks of the nets it routes,
# whatever their wire type. This session therefore reads the edited layout
# from its DEF, turns the wires of every untouched net into special wires,
# which the router keeps as they are, and routes the touched nets alone.
# Only their wiring is taken back into the layout.
source [file join $::env(TECH_DIR) tech.tcl]
set_thread_count $::env(NUM_CORES)
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

set touched [dict create]
set channel [open $::env(TOUCHED_NETS) r]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# ============================================================================
# Held wires
# ============================================================================

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held, $shapes shapes"

# ============================================================================
# Touched nets
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GRT_LAYER_ADJUSTMENT)
global_route -guide_file [file join $out_dir eco.guide] -verbose

detailed_route \
    -output_drc [file join $out_dir eco_route.drc.rpt] \
    -or_seed $::env(ROUTE_SEED) \
    -verbose 1

write_def [file join $out_dir eco_route.def]
