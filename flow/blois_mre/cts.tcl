# =============================================================================
# cts.tcl  Blois-MRE clock tree and post-tree repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
stage_read_sdc

set_dont_use $place_dont_use
set_dont_use $place_lvt_only
# Hold repair may use the platform's delay cells, which the bar on *xp*
# cells would leave out: one gives the delay of several buffers
unset_dont_use $cts_hold_cells

# ------------------------------------------------------------ clock plan ---

# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs about 150 ps before the registers. Their clock pins leave the net
# here and join the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}

# ------------------------------------------------------------------ tree ---

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# and above, which have about 19
set_wire_rc -clock -layer M5

# Root at the clk pin, in the middle of the south edge (floorplan). Level
# balancing keeps the branches behind clock gates as deep as the free ones.
clock_tree_synthesis \
    -root_buf                $cts_root_buffer \
    -buf_list                $cts_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# Each SRAM clock pin joins the register leaf of its clock whose driver lies
# nearest to the pin, so that it is clocked with the registers around it.
# Register leaves are the nets reached from the clock's root through tree
# buffers and inverters, not through a clock gate, that clock registers and
# no clock gate: leaves that feed clock gates arrive a gate's delay early.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list $x $y]
}
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set next {}
        foreach net $queue {
            set registers 0
            set gates 0
            set driver ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[string match ICG* $master]} {
                    incr gates
                } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                    incr registers
                } elseif {[string match BUF* $master] || [string match INV* $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            if {$registers > 0 && $gates == 0 && $driver ne ""} {
                lappend leaves [list $net $driver]
            }
        }
        set queue $next
    }
    return $leaves
}
foreach entry $sram_clock_pins {
    lassign $entry inst_name root_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [pin_xy $iterm] px py
    set best ""
    set best_distance 0
    foreach leaf [register_leaves [$block findNet $root_name]] {
        lassign $leaf net driver
        lassign [pin_xy $driver] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root_name for $inst_name"
    }
    $iterm connect $best
    puts [format "clock plan: %s on %s, %.1f um from its driver" \
        $inst_name [$best getName] [ord::dbu_to_microns $best_distance]]
}
repair_clock_nets

# Port budgets now count from the mean arrival at the registers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
stage_read_sdc
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- repair ---

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts
report_clock_skew > $report_dir/cts_skew.txt
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
