# =============================================================================
# break_floorplan.tcl  Broken copy of the placed block for the check
# =============================================================================

# Turns one line-buffer SRAM upside down, moves the clock pin to the north
# edge, cuts one scan chain, moves two synchronizer first stages to the head
# and the end of chain 0, cuts the vias of one supply rail and widens the die
# by 2 um, so that check_floorplan.tcl must fail.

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

# The cut is made in a core chain, away from chain 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] &&
        ![string match u_apb_regs.* [$inst getName]] && ![string match u_rst_sync_apb.* [$inst getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# SI pins on a net, directly or behind one buffer
proc scan_input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend pins $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "SI"} {
                    lappend pins $load
                }
            }
        }
    }
    return $pins
}

# Takes a flop out of its chain, joining its neighbours
proc unlink_flop {inst} {
    set before [[$inst findITerm SI] getNet]
    foreach pin [scan_input_pins [[$inst findITerm QN] getNet]] {
        $pin disconnect
        $pin connect $before
    }
    [$inst findITerm SI] disconnect
}

proc first_stage {block name} {
    set inst [$block findInst "u_apb_regs.u_sync_core_toggles.first_stage\\\[$name\\\]\$_SDFF_PP0_"]
    if {$inst eq "NULL"} {
        error "break_floorplan: no first stage u_apb_regs.u_sync_core_toggles.first_stage\[$name\]"
    }
    return $inst
}

# Two first stages of a synchronizer with a clear: one moved to the head
# of chain 0, ahead of a flop it does not feed, and one to its end
set head  [first_stage $block 1]
unlink_flop $head
set in_net [[$block findBTerm {scan_in[0]}] getNet]
foreach pin [scan_input_pins $in_net] {
    $pin disconnect
    $pin connect [[$head findITerm QN] getNet]
}
[$head findITerm SI] connect $in_net

set stage [first_stage $block 0]
unlink_flop $stage
set stage_out [[$stage findITerm QN] getNet]
set out_net [[$block findBTerm {scan_out[0]}] getNet]
set tail_pin ""
foreach iterm [$out_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
        set tail_pin [[$iterm getInst] findITerm A]
    }
}
if {$tail_pin eq ""} {
    [$block findBTerm {scan_out[0]}] disconnect
    [$stage findITerm SI] connect $out_net
    [$block findBTerm {scan_out[0]}] connect $stage_out
} else {
    [$stage findITerm SI] connect [$tail_pin getNet]
    $tail_pin disconnect
    $tail_pin connect $stage_out
}

# The vias up from the VDD rail of the last row under one line-buffer SRAM
# are taken out, as the grid of run 16 left them
set memory [$block findInst u_linebuf.u_lb3.u_mem]
set memory_box [$memory getBBox]
set rail_y {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box yMax] < [$memory_box yMin]} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$rail_y eq "" || $y > $rail_y} {
                set rail_y $y
            }
        }
    }
}
set cut 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box yMin] < $rail_y && [$box yMax] > $rail_y &&
            [$box xMax] > [$memory_box xMin] - 8000 && [$box xMin] < [$memory_box xMax] + 8000} {
            odb::dbSBox_destroy $box
            incr cut
        }
    }
}
puts "break_floorplan: $cut vias taken off the VDD rail at y [ord::dbu_to_microns $rail_y]"

set wider [ord::microns_to_dbu 2.0]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]]

write_db $::env(BROKEN_DB)
