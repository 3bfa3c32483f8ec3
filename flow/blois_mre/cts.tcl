# =============================================================================
# cts.tcl  Blois-MRE clock tree and post-tree repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
stage_read_sdc

set_dont_use $place_dont_use
set_dont_use $place_lvt_only
set_dont_use $place_slvt_cells
# Hold repair may use the platform's delay cells, which the bar on *xp*
# cells would leave out: one gives the delay of several buffers
unset_dont_use $cts_hold_cells

# ------------------------------------------------------------ clock plan ---

# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs about 150 ps before the registers. The clock gate of each SRAM
# leaves the net here and joins the register tree once it is built.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "no clock gate drives the clock pin of [$inst getName]"
    }
    lappend sram_gates [list [$inst getName] [$gate getName]]
    [$gate findITerm CLK] disconnect
}

# ------------------------------------------------------------------ tree ---

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# and above, which have about 19
set_wire_rc -clock -layer M5

# Root at the clk pin, in the middle of the south edge (floorplan). Level
# balancing keeps the branches behind clock gates as deep as the free ones.
set cts_options {}
if {!$cts_dummy_loads} {
    lappend cts_options -dont_use_dummy_load
}
clock_tree_synthesis \
    -root_buf                $cts_root_buffer \
    -buf_list                $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size    $cts_sink_cluster_size \
    -balance_levels \
    -repair_clock_nets \
    {*}$cts_options

# ------------------------------------------------------------------ pclk ---

# pclk has 136 sinks within about 25 x 8 um. The builder gave it a middle
# level of buffers in one build, 16 ps later at SS than the two levels of
# release 1.1, and the chip balances its tree against that arrival (run 14).
# A buffer under the root that drives only tree buffers leaves the tree.
set block [ord::get_db_block]
set pclk_root ""
foreach iterm [[$block findNet pclk] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set pclk_root [$iterm getInst]
    }
}
set pclk_trunk [[$pclk_root findITerm Y] getNet]
set pclk_removed 0
foreach iterm [$pclk_trunk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads  {}
    set middle 1
    foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} {
            continue
        }
        lappend loads $load
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set middle 0
        }
    }
    if {!$middle || [llength $loads] == 0} {
        continue
    }
    foreach load $loads {
        $load disconnect
        $load connect $pclk_trunk
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr pclk_removed
}
puts "clock plan: $pclk_removed middle buffers of pclk removed"

# Port budgets now count from the mean arrival at the registers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
stage_read_sdc
set_wire_rc -clock -layer M5

# ------------------------------------------------------------- tree walk ---

# The tree of clk: every buffer, inverter, delay cell and clock gate below
# the root as a node with its parent, input pin and output net, the nodes
# under each node, and the register and SRAM clock pins on its output
proc clock_tree {root_net} {
    set nodes    {}
    set children {}
    set sinks    {}
    set queue [list [list $root_net ""]]
    while {[llength $queue] > 0} {
        set next {}
        foreach entry $queue {
            lassign $entry net parent
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match ICG* $master] && $pin eq "CLK" || [regexp {^(BUF|INV|HB)} $master]} {
                    set output ""
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            set output [$other getNet]
                        }
                    }
                    if {$output eq ""} {
                        continue
                    }
                    set name [$inst getName]
                    dict set nodes $name [dict create inst $inst input $iterm output $output \
                        parent $parent gated [string match ICG* $master]]
                    dict lappend children $parent $name
                    lappend next [list $output $name]
                } elseif {[regexp {DFF|^SDF|^fakeram} $master]} {
                    dict lappend sinks $parent $iterm
                }
            }
        }
        set queue $next
    }
    return [dict create nodes $nodes children $children sinks $sinks]
}

proc tree_children {tree name} {
    if {[dict exists $tree children $name]} {
        return [dict get $tree children $name]
    }
    return {}
}

proc tree_sinks {tree name} {
    set found {}
    if {[dict exists $tree sinks $name]} {
        set found [dict get $tree sinks $name]
    }
    foreach child [tree_children $tree $name] {
        lappend found {*}[tree_sinks $tree $child]
    }
    return $found
}

# Rising arrival at the slow corner, in ps
proc clock_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# A cell of the given master between a node's clock input and its net
proc clock_insert {tree name master_name} {
    global clock_insert_count
    set block [ord::get_db_block]
    set inst  [dict get $tree nodes $name inst]
    set input [dict get $tree nodes $name input]
    set net   [$input getNet]
    incr clock_insert_count
    set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_balance_$clock_insert_count]
    set wire  [odb::dbNet_create $block clock_balance_net_$clock_insert_count]
    $wire setSigType CLOCK
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $input disconnect
    $input connect $wire
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $wire
    return $cell
}
set clock_insert_count 0

# ------------------------------------------------------------ SRAM clocks ---

# The target that the balancing below aims at: the latest registers, which a
# delay cannot move, lie above it
estimate_parasitics -placement
set block [ord::get_db_block]
set root  [$block findNet clk]
set tree  [clock_tree $root]
set arrivals {}
foreach iterm [tree_sinks $tree ""] {
    lappend arrivals [clock_arrival $iterm]
}
set arrivals [lsort -real $arrivals]
set balance_target [lindex $arrivals [expr {int($cts_balance_quantile * ([llength $arrivals] - 1))}]]
puts [format "clock plan: %d register pins, %.1f to %.1f ps, target %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $balance_target]

# The builder's own delay buffers made some gated branches late. One whose
# sinks all lie later than the target by its own delay leaves the tree.
proc in_subtree {tree name ancestors} {
    for {set up $name} {$up ne ""} {set up [dict get $tree nodes $up parent]} {
        if {$up in $ancestors} {
            return 1
        }
    }
    return 0
}
set removed {}
dict for {name node} [dict get $tree nodes] {
    if {![string match delaybuf* $name] || [in_subtree $tree $name $removed]} {
        continue
    }
    set inst  [dict get $node inst]
    set delay [expr {[clock_arrival [$inst findITerm Y]] - [clock_arrival [$inst findITerm A]]}]
    set late  1e9
    foreach iterm [tree_sinks $tree $name] {
        set late [expr {min($late, [clock_arrival $iterm] - $balance_target)}]
    }
    if {$late < $delay} {
        continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [dict get $node output]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed $name
}
puts "clock plan: [llength $removed] late delay buffers of the builder removed"

# Each SRAM's clock gate stands beside its clock pin, fed from the
# ungated tree net whose trial arrival at the pin comes nearest the target
# from below. Hung on a leaf net, the pins came 32 to 43 ps late (run 8).
set feeds [list $root]
dict for {name node} [dict get $tree nodes] {
    set gated 0
    for {set up $name} {$up ne ""} {set up [dict get $tree nodes $up parent]} {
        if {[dict get $tree nodes $up gated]} {
            set gated 1
        }
    }
    if {!$gated} {
        lappend feeds [dict get $node output]
    }
}
set sram_drivers {}
foreach entry $sram_gates {
    lassign $entry inst_name gate_name
    set macro  [$block findInst $inst_name]
    set iterm  [$macro findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    set gate   [$block findInst $gate_name]
    $gate swapMaster [[ord::get_db] findMaster $cts_sram_gate]

    # Beside the pin, just outside the halo on the pin side
    set box [$macro getBBox]
    set gap [ord::microns_to_dbu [expr {$floorplan_halo_pin_side + 0.5}]]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
        set bx [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
    } else {
        set bx [expr {[$box xMax] + $gap}]
    }
    $gate setLocation $bx $py
    $gate setPlacementStatus PLACED

    # Candidate feeds: ungated nets whose loads lead the target by about a
    # gate and a short wire, nearest first
    set candidates {}
    foreach net $feeds {
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set lead [expr {$balance_target - [clock_arrival $load]}]
                if {$lead >= $cts_sram_lead_min_ps && $lead <= $cts_sram_lead_max_ps} {
                    lassign [$load getAvgXY] ok lx ly
                    lappend candidates [list [expr {abs($lx - $px) + abs($ly - $py)}] $net]
                }
                break
            }
        }
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$cts_sram_trials - 1}]]
    if {[llength $candidates] == 0} {
        error "no ungated clock net to feed $inst_name"
    }
    dict set sram_drivers $inst_name [dict create gate $gate pin $iterm \
        candidates $candidates best "" best_error 1e9 best_arrival 0]
}

detailed_placement

# Each trial round connects every SRAM clock gate to its next candidate. A
# late pin counts three times an early one, since the balancing below can
# still delay an early pin.
for {set trial 0} {$trial < $cts_sram_trials} {incr trial} {
    dict for {inst_name entry} $sram_drivers {
        set candidate [lindex [dict get $entry candidates] $trial]
        set input [[dict get $entry gate] findITerm CLK]
        if {$candidate ne ""} {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [lindex $candidate 1]
        }
    }
    estimate_parasitics -placement
    dict for {inst_name entry} $sram_drivers {
        set candidate [lindex [dict get $entry candidates] $trial]
        if {$candidate eq ""} {
            continue
        }
        set arrival [clock_arrival [dict get $entry pin]]
        set goal    [expr {$balance_target - $cts_sram_early_ps}]
        set miss    [expr {$arrival <= $goal ? $goal - $arrival : 3 * ($arrival - $goal)}]
        if {$miss < [dict get $entry best_error]} {
            dict set sram_drivers $inst_name best [lindex $candidate 1]
            dict set sram_drivers $inst_name best_error $miss
            dict set sram_drivers $inst_name best_arrival $arrival
        }
    }
}
dict for {inst_name entry} $sram_drivers {
    set input [[dict get $entry gate] findITerm CLK]
    $input disconnect
    $input connect [dict get $entry best]
    puts [format "clock plan: %s fed from %s, %.1f ps at its pin" \
        $inst_name [[dict get $entry best] getName] [dict get $entry best_arrival]]
}

# -------------------------------------------------------------- balancing ---

# The tree builder balances gated branches only by level, which left them
# 30 ps apart (run 8). Each round measures every sink and puts delay cells
# ahead of the highest node whose sinks all lie early, as much delay as the
# least lead among them. A cell may pass the least lead by a few ps, which
# the trimming below takes back by a larger size.
proc balance_round {root target delays step} {
    set tree [clock_tree $root]
    set lead {}
    foreach iterm [tree_sinks $tree ""] {
        set goal $target
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set goal [expr {$target - $::cts_sram_early_ps}]
        }
        dict set lead $iterm [expr {max(0.0, $goal - [clock_arrival $iterm])}]
    }
    set inserted {}
    # The root buffer itself is never delayed
    set queue {}
    foreach top [tree_children $tree ""] {
        lappend queue {*}[tree_children $tree $top]
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach name $queue {
            set sinks [tree_sinks $tree $name]
            if {[llength $sinks] == 0} {
                continue
            }
            set least 1e9
            foreach iterm $sinks {
                set least [expr {min($least, [dict get $lead $iterm])}]
            }
            set chosen {}
            while {$least >= $step} {
                set pick ""
                dict for {master delay} $delays {
                    if {$delay <= $least + $::cts_balance_overshoot_ps &&
                        ($pick eq "" || $delay > [dict get $delays $pick])} {
                        set pick $master
                    }
                }
                if {$pick eq ""} {
                    break
                }
                lappend chosen $pick
                set least [expr {$least - [dict get $delays $pick]}]
            }
            if {[llength $chosen] > 0} {
                foreach master $chosen {
                    lappend inserted [clock_insert $tree $name $master]
                }
            } else {
                lappend next {*}[tree_children $tree $name]
            }
        }
        set queue $next
    }
    return $inserted
}

# Mean measured delay of each master inserted so far
proc delay_update {cells delays} {
    set sums {}
    foreach cell $cells {
        set delay [expr {[clock_arrival [$cell findITerm Y]] - [clock_arrival [$cell findITerm A]]}]
        dict lappend sums [[$cell getMaster] getName] $delay
    }
    dict for {master values} $sums {
        dict set delays $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $delays
}

# ---------------------------------------------------------------- trimming ---

# Delay cells come in steps of 25 ps or more. The finer step is the size of
# each buffer or SRAM clock gate that drives sinks. One trial a size gives every such buffer
# that size and measures the delay from its input to the mean of its sinks
# and the slew there. Each pass then takes the arrival at every buffer's
# input as it stands and picks the size that brings its sinks nearest the
# target; the passes settle the loads that the new sizes put on the parents.
proc sink_stats {iterms} {
    set total 0.0
    set slew  0.0
    foreach iterm $iterms {
        set total [expr {$total + [clock_arrival $iterm]}]
        set pin   [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew  [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {$total / [llength $iterms]}] $slew]
}

set tree    [clock_tree $root]
set drivers {}
dict for {name node} [dict get $tree nodes] {
    set inst   [dict get $node inst]
    set master [[$inst getMaster] getName]
    if {![dict exists $tree sinks $name] || [llength [tree_children $tree $name]] > 0} {
        continue
    }
    set sinks [dict get $tree sinks $name]
    set goal  $balance_target
    if {[string match BUF* $master]} {
        set masters $cts_trim_buffers
    } elseif {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        set masters $cts_trim_gates
        set goal    [expr {$balance_target - $cts_sram_early_ps}]
    } else {
        continue
    }
    dict set drivers $name [dict create inst $inst input [dict get $node input] \
        sinks $sinks goal $goal original $master masters $masters sizes {}]
}
set trials [expr {max([llength $cts_trim_buffers], [llength $cts_trim_gates])}]
for {set trial 0} {$trial < $trials} {incr trial} {
    dict for {name entry} $drivers {
        set master [lindex [dict get $entry masters] $trial]
        if {$master ne ""} {
            [dict get $entry inst] swapMaster [[ord::get_db] findMaster $master]
        }
    }
    estimate_parasitics -placement
    dict for {name entry} $drivers {
        set master [lindex [dict get $entry masters] $trial]
        lassign [sink_stats [dict get $entry sinks]] mean slew
        if {$master ne "" && $slew <= $cts_trim_slew_ps} {
            dict set drivers $name sizes $master [expr {$mean - [clock_arrival [dict get $entry input]]}]
        }
    }
}
dict for {name entry} $drivers {
    [dict get $entry inst] swapMaster [[ord::get_db] findMaster [dict get $entry original]]
}
set delays $cts_balance_delays
set balance_cells {}
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set cells [balance_round $root $balance_target $delays $cts_balance_step_ps]
    lappend balance_cells {*}$cells
    if {[llength $cells] > 0} {
        # Measured where legalization puts them: a delay cell moved away
        # from its gate drives the wire to it with a weak output
        detailed_placement
        estimate_parasitics -placement
        set delays [delay_update $balance_cells $delays]
    }
    puts "clock plan: round $round, [llength $cells] delay cells, measured delays $delays"

    for {set pass 1} {$pass <= $cts_trim_passes} {incr pass} {
        estimate_parasitics -placement
        set resized 0
        dict for {name entry} $drivers {
            set inst    [dict get $entry inst]
            set current [[$inst getMaster] getName]
            set input   [clock_arrival [dict get $entry input]]
            set goal    [dict get $entry goal]
            set best    $current
            set best_miss 1e9
            if {[dict exists $entry sizes $current]} {
                set best_miss [expr {abs($input + [dict get $entry sizes $current] - $goal) - 1.0}]
            }
            dict for {master delay} [dict get $entry sizes] {
                set miss [expr {abs($input + $delay - $goal)}]
                if {$miss < $best_miss} {
                    set best $master
                    set best_miss $miss
                }
            }
            if {$best ne $current} {
                $inst swapMaster [[ord::get_db] findMaster $best]
                incr resized
            }
        }
        puts "clock plan: trimming pass $pass, [dict size $drivers] sink drivers, $resized resized"
    }
    detailed_placement
}

estimate_parasitics -placement
set arrivals {}
foreach iterm [tree_sinks [clock_tree $root] ""] {
    lappend arrivals [clock_arrival $iterm]
}
set arrivals [lsort -real $arrivals]
puts [format "clock plan: balanced, %.1f to %.1f ps at %d pins, target %.1f ps" \
    [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $balance_target]
report_clock_skew

# ------------------------------------------------------------ scan order ---

# Chains keep their flops and are ordered again by clock leaf, so that most
# shift paths stay on one leaf and need no hold delay
source $flow_dir/scan.tcl
estimate_parasitics -placement
set leaf_sums {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        dict lappend leaf_sums [[$clock_pin getNet] getName] [clock_arrival $clock_pin]
    }
}
set leaf_arrival {}
dict for {leaf values} $leaf_sums {
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
scan_restitch_chains $block [dict create pclk $scan_apb_chains clk $scan_core_chains] \
    {rst_n presetn} test_mode $leaf_arrival $cts_scan_leaf_change_um $cts_scan_late_um_per_ps

# The scan enable gets its tree once the clock tree is built, so that the
# clock tree is built on the placement that the chain's buffers shaped
scan_enable_tree $block scan_en $scan_enable_leaf_master $scan_enable_leaf_loads \
    $scan_enable_branch_master $scan_enable_branch_loads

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
