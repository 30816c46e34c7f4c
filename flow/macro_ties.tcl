# ============================================================================
# macro_ties.tcl : one tie cell for each macro and constant
# ============================================================================

# Synthesis gives each constant one tie cell for the whole tile, and the
# macros' write masks and unused inputs hang on it. Repair would split that
# net into a tie cell for every pin. Here each macro gets its own tie for
# each constant, placed at its pins, and the net is held whole, since a
# tie output has no load limit and the pins lie along one macro edge.

set tie_db  [ord::get_db]
set tie_dbu [$block getDbUnitsPerMicron]
set macro_ties_added 0
set macro_ties_removed 0
set macro_tie_pins 0

foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set tie [$driver getInst]
    set master [$tie getMaster]
    if {[$master getName] ni $::tie_cells || [string match spare_* [$tie getName]]} {
        continue
    }
    set output [[$driver getMTerm] getName]
    set by_macro [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [[$iterm getInst] isBlock]} {
            dict lappend by_macro [[$iterm getInst] getName] $iterm
        }
    }
    dict for {macro_name iterms} $by_macro {
        set macro [$block findInst $macro_name]
        set label [regsub -all {[^A-Za-z0-9]+} $macro_name _]
        set new_tie [odb::dbInst_create $block $master "macro_tie_${label}_${output}"]
        set new_net [odb::dbNet_create $block "macro_tie_${label}_${output}_net"]
        [$new_tie findITerm $output] connect $new_net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr macro_tie_pins
        }
        # The tie starts beside the macro edge that holds the pins, and is
        # legalized with the rest.
        set box [$macro getBBox]
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        set gap [expr {round(($::env(MACRO_HALO) + 1.0) * $tie_dbu)}]
        if {$x <= ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMin] - $gap - [$master getWidth]}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        $new_tie setLocation $x $y
        $new_tie setPlacementStatus PLACED
        set_dont_touch [get_nets [$new_net getName]]
        incr macro_ties_added
    }
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr macro_ties_removed
    }
}
puts "macro_ties: $macro_ties_added tie cells for $macro_tie_pins macro pins, $macro_ties_removed tile-wide ties removed"
