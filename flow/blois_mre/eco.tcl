# =============================================================================
# eco.tcl  Blois-MRE timing repair round on the final database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_trim.tcl

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
stage_read_sdc
set_propagated_clock [all_clocks]

set_dont_use $place_dont_use
set_dont_use $place_lvt_only
set_dont_use $place_slvt_cells
unset_dont_use $cts_hold_cells

# Extracted parasitics of the final stage, read for each corner
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# ------------------------------------------------------------------ repair ---

# Master and place of every cell before the repair
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set block  [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment
global_route -start_incremental

# Clock sinks above 75 ps of slew at SS, 56 at TT, get a larger driver: the
# tree stage sizes its sink drivers on placement parasitics, and one sink of
# run 11 reached 80 ps at SS, 60.03 at TT, over the sign-off limit of 60.
set sizes $cts_trim_buffers
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
            set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
    }
    set index [expr {$driver eq "" ? -1 : [lsearch $sizes [[$driver getMaster] getName]]}]
    if {$slew > 75.0 && $index >= 0 && $index < [llength $sizes] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
        puts [format "ECO: %s to %s, %.1f ps of clock slew" [$driver getName] [lindex $sizes $index+1] $slew]
    }
}

# ------------------------------------------------------------ clock trim ---

# The tree stage balances on placement parasitics, from which the routed
# arrivals of clk came out 25 ps earlier on average and up to 17 ps apart
# between gated branches (run 14). On the extracted parasitics every tree
# buffer whose sinks leave the window round the median sink is sized again.
trim_clock [$block findNet clk] $sizes $eco_clock_window_ps $cts_trim_slew_ps $eco_clock_passes ECO

# Slew and load limits, which the route stage does not repair
repair_design

# The round's own report read setup within 1 ps of sign-off's (run 8), but
# hold from a scan input 5.7 ps better at SS (run 11). Setup is repaired
# first with 10 ps of margin, then hold with 10.
repair_timing -setup -setup_margin 10 -repair_tns 100
stage_slvt_repair $eco_slvt_endpoints 10
repair_timing -hold -hold_margin 10

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# -------------------------------------------------------------- reroute ---

# Every net on a new, resized or moved cell loses its wires, and so does
# every net with a pin within 10 um of such a cell: with the changed nets
# alone, the router found no access point on a neighbouring flip-flop's pin
# (DRT-1231). With ECO_REROUTE=all every signal net is routed afresh.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
set reach [ord::microns_to_dbu 10.0]
set touched {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
# Clock nets keep their wires unless a cell on them changed, so that the
# trimmed arrivals stand. With no cell changed the routing stands as it is.
set changed_nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set rerouted 0
if {[llength $changed] > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_nets [$net getName]]} {
            continue
        }
        if {$reroute_all || [dict exists $touched [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "ECO: [llength $changed] cells changed, [dict size $touched] nets near them, $rerouted nets rerouted"

if {$rerouted > 0} {
    detailed_route \
        -output_drc           $report_dir/eco_drc.rpt \
        -droute_end_iter      64
}

# ------------------------------------------------------------ fill, save ---

filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}

stage_join_supplies

# Saved before extraction, which drops the router's patches
write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef -corner slow $build_dir/7_eco.spef
read_spef -corner fast $build_dir/7_eco.spef

stage_report eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
check_placement -verbose
write_verilog $build_dir/7_eco.v
