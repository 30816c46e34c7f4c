# ============================================================================
# picture.tcl : placed layout picture
# ============================================================================

source [file join $::env(TECH_DIR) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins only, without the grid and the rails, so that the
# floorplan reads at a small size.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
