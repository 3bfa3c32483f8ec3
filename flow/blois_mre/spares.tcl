# =============================================================================
# spares.tcl  Blois-MRE spare gates for metal-only changes
# =============================================================================

# Groups of spare gates on a regular grid over the core, each with its own
# tie-low cell that holds every spare input. Points inside a macro or its
# halo are moved to the nearest free point on the same row of the grid, or
# dropped when the row has none. Spare cells and tie nets are dont_touch, so
# repair neither sizes nor removes them. The spare flip-flop's clock is tied
# as well and is no sink of the clock tree.
proc spares_insert {block} {
    global place_spare_columns place_spare_rows place_spare_cells place_spare_tie_cell
    set db   [ord::get_db]
    set core [$block getCoreArea]

    # Macro boxes with a margin of 4 um
    set margin [ord::microns_to_dbu 4.0]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    proc spares_free {x y blocked} {
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 0
            }
        }
        return 1
    }

    set tie_master [$db findMaster $place_spare_tie_cell]
    set groups 0
    set cells 0
    for {set row 0} {$row < $place_spare_rows} {incr row} {
        set y [expr {[$core yMin] + int(([$core dy] * (2 * $row + 1)) / (2 * $place_spare_rows))}]
        for {set column 0} {$column < $place_spare_columns} {incr column} {
            set x [expr {[$core xMin] + int(([$core dx] * (2 * $column + 1)) / (2 * $place_spare_columns))}]
            # Walk along the row to a free point
            set found 0
            set step [ord::microns_to_dbu 2.0]
            for {set shift 0} {$shift < [$core dx] && !$found} {incr shift $step} {
                foreach candidate [list [expr {$x + $shift}] [expr {$x - $shift}]] {
                    if {$candidate > [$core xMin] && $candidate < [$core xMax] &&
                        [spares_free $candidate $y $blocked]} {
                        set x $candidate
                        set found 1
                        break
                    }
                }
            }
            if {!$found} {
                continue
            }
            set prefix [format "spare_%d_%d" $row $column]
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
            foreach mterm [$tie_master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                    [$tie findITerm [$mterm getName]] connect $tie_net
                }
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set offset 0
            foreach cell $place_spare_cells {
                set master [$db findMaster $cell]
                set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $cell _] 0]]]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
                incr offset [$master getWidth]
                $inst setLocation [expr {$x + $offset}] $y
                $inst setPlacementStatus PLACED
                incr cells
            }
            incr groups
        }
    }
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*_tie_lo]
    puts "Spares: $groups groups, $cells spare cells"
}
