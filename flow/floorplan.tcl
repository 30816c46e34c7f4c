# ============================================================================
# floorplan.tcl : outline, macros, taps, grid, pins and scan flops
# ============================================================================

source [file join $::env(FLOW_DIR) load.tcl]
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source [file join $::env(TECH_DIR) rc.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline from the measured cell area
# ============================================================================

# Flops are counted at the size of their scan twin, which they become at
# the end of this stage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Core height in whole units of 2.16 um (eight rows, 45 M4 tracks), width
# in whole units of 0.432 um (eight sites, nine M5 tracks).
set height_step 2.16
set width_step  0.432
set core_height [expr {round(sqrt($core_area / $aspect) / $height_step) * $height_step}]
set core_width  [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
set sized_width  $core_width
set sized_height $core_height
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width  $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}
set margin      $::env(CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site
source $tracks_file

set channel [open [file join $out_dir outline.txt] w]
puts $channel [format "scan_cell_area_um2  %10.1f" $cell_area]
puts $channel [format "macro_area_um2      %10.1f" $macro_area]
puts $channel [format "sized_width_um      %10.3f" $sized_width]
puts $channel [format "sized_height_um     %10.3f" $sized_height]
puts $channel [format "core_area_um2       %10.1f" [expr {$core_width * $core_height}]]
puts $channel [format "core_width_um       %10.3f" $core_width]
puts $channel [format "core_height_um      %10.3f" $core_height]
puts $channel [format "die_width_um        %10.3f" $die_width]
puts $channel [format "die_height_um       %10.3f" $die_height]
puts $channel [format "utilization_pct     %10.1f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

# ============================================================================
# Macros, taps, grid and pins
# ============================================================================

source [file join $::env(FLOW_DIR) macros.tcl]

tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master [lindex $tap_cells 0] \
    -endcap_master  [lindex $tap_cells 0] \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

source [file join $::env(FLOW_DIR) pdn.tcl]
source [file join $::env(FLOW_DIR) pins.tcl]

# ============================================================================
# Scan flops
# ============================================================================

source [file join $::env(FLOW_DIR) scan_swap.tcl]
global_connect

# ============================================================================
# Results
# ============================================================================

write_db  [file join $out_dir 2_floorplan.odb]
write_def [file join $out_dir 2_floorplan.def]
