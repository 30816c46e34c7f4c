# ============================================================================
# macro_rules.tcl : macro legality rules
# ============================================================================

# Faults of the placed macros: orientation other than R0 or MY, a corner
# outside the core, an overlap, or a macro that is not fixed in place.
proc macro_faults {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set lx [$box xMin]
        set ly [$box yMin]
        set ux [$box xMax]
        set uy [$box yMax]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name olx oly oux ouy
            if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $lx $ly $ux $uy]
    }
    return $faults
}
