# =============================================================================
# break_floorplan.tcl  Broken copy of the placed block for the check
# =============================================================================

# Turns one line-buffer SRAM upside down, moves the clock pin to the north
# edge, cuts one scan chain and widens the die by 2 um, so that
# check_floorplan.tcl must fail.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_lb0.u_mem [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.4} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [expr {[$die xMax] / 2}]] [ord::dbu_to_microns [$die yMax]]]

foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

set wider [ord::microns_to_dbu 2.0]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]]

write_db $::env(BROKEN_DB)
