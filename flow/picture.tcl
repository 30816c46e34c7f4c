# ============================================================================
# picture.tcl : placed or routed layout picture
# ============================================================================

source [file join $::env(TECH_DIR) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Without the grid and the rails, so that the floorplan reads at a small
# size. The placed picture shows cell density. The routed one shows the
# clock wires over cells and macros, since the signal wires cover the die.
if {[info exists ::env(PICTURE_ROUTED)]} {
    save_image -width 800 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        $::env(PICTURE)
} else {
    save_image -width 800 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(PICTURE)
}
