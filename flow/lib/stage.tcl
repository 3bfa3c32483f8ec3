# =============================================================================
# stage.tcl  Procedures shared by the OpenROAD stages
# =============================================================================

# Functional constraints with the test pins left free, so that repair also
# sees the scan shift paths
proc stage_read_sdc {} {
    global root_dir design platform_dir
    set ::flow_test_pins_free 1
    read_sdc $root_dir/constraints/${design}_func.sdc
    source $platform_dir/setRC.tcl
}

# Supply pins of dont_touch cells, the spares among them, which
# global_connect passes over, then every other supply pin
proc stage_join_supplies {} {
    set block [ord::get_db_block]
    set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    set joined 0
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[dict exists $supply_nets $type] && [$iterm getNet] eq "NULL"} {
                $inst setDoNotTouch 0
                $iterm connect [dict get $supply_nets $type]
                $inst setDoNotTouch 1
                incr joined
            }
        }
    }
    puts "Supply pins of dont_touch cells joined: $joined"
    global_connect
}

# Cells of the block by kind and by Vt
proc stage_cell_counts {} {
    set kinds {}
    set vt_counts {L 0 SL 0 R 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            fakeram*        { set kind macro }
            TAPCELL*        { set kind tap }
            FILLER* - DECAP* { set kind fill }
            SDF* - DFF*     { set kind flop }
            ICG*            { set kind clock_gate }
            BUF* - HB*      { set kind buffer }
            INV*            { set kind inverter }
            TIE*            { set kind tie }
            default         { set kind logic }
        }
        dict incr kinds $kind
        if {$kind in {macro tap fill}} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
            dict incr vt_counts $vt
        }
    }
    return [list $cells $kinds $vt_counts]
}

# Logic levels between launch and capture of one path
proc stage_path_depth {path_end} {
    set instances {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {$name ni $instances} {
            lappend instances $name
        }
    }
    return [expr {max(0, [llength $instances] - 2)}]
}

# Timing, area and cell report of a stage, also printed to the log
proc stage_report {stage} {
    global report_dir
    set channel [open $report_dir/${stage}_summary.txt w]

    # Setup at the slow corner, hold at both, once constraints are read
    set timed [expr {[llength [all_clocks]] > 0}]
    if {$timed} {
        puts $channel [format "setup_wns_ps  %10.1f" [worst_slack -max -corner slow]]
        puts $channel [format "setup_tns_ps  %10.1f" [total_negative_slack -max -corner slow]]
        puts $channel [format "hold_wns_ps   %10.1f" [worst_slack -min]]
    }

    # Area and utilization of the core
    set block     [ord::get_db_block]
    set core      [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * \
                        [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    puts $channel [format "core_area_um2 %10.1f" $core_area]
    puts $channel [format "cell_area_um2 %10.1f" $cell_area]
    puts $channel [format "macro_area_um2 %9.1f" $macro_area]
    puts $channel [format "utilization_pct %8.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    # Cells by kind and Vt
    lassign [stage_cell_counts] cells kinds vt_counts
    puts $channel [format "cells         %10d" $cells]
    foreach kind [lsort [dict keys $kinds]] {
        puts $channel [format "cells_%-12s %5d" $kind [dict get $kinds $kind]]
    }
    foreach vt {L SL R} {
        set count [dict get $vt_counts $vt]
        puts $channel [format "vt_%-4s %6d %6.2f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
    }
    set slvt_pct [expr {100.0 * [dict get $vt_counts SL] / max(1, $cells)}]
    puts $channel [format "slvt_within_limit %s (limit %d%%)" \
        [expr {$slvt_pct <= $::place_slvt_limit_pct ? "yes" : "NO"}] $::place_slvt_limit_pct]

    # Worst setup paths and their logic depth
    if {$timed} {
        puts $channel "\nworst setup paths: slack_ps levels endpoint"
        set worst {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
            lappend worst [list [sta::time_sta_ui [$path_end slack]] $path_end]
        }
        foreach entry [lrange [lsort -real -index 0 $worst] 0 19] {
            lassign $entry slack path_end
            puts $channel [format "  %8.1f %3d %s" $slack [stage_path_depth $path_end] \
                [get_full_name [$path_end pin]]]
        }
    }
    close $channel

    set channel [open $report_dir/${stage}_summary.txt r]
    puts [read $channel]
    close $channel

    if {!$timed} {
        return
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $report_dir/${stage}_hold_paths.txt
}

# SLVT plan: every stage repairs in LVT first. Only the cells in the fan-in
# of the planned endpoints may then take SLVT, in one more setup repair of
# swaps and sizes, and every other cell is held by dont_touch for that pass.
# Flops, clock gates and latches stay LVT.
proc stage_slvt_repair {endpoints margin} {
    global place_lvt_only place_slvt_cells
    if {[llength $endpoints] == 0} {
        puts "SLVT plan: no endpoints, no SLVT"
        return
    }
    set pins {}
    foreach pattern $endpoints {
        set found [get_pins -quiet $pattern]
        if {[llength $found] == 0} {
            error "SLVT plan: $pattern matches no pin"
        }
        lappend pins {*}$found
    }

    # the cone, and every other cell held
    set cone {}
    foreach inst [get_fanin -to $pins -flat -only_cells] {
        dict set cone [get_full_name $inst] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        lappend held $inst
    }

    unset_dont_use $place_slvt_cells
    set_dont_use $place_lvt_only
    # Moves that rewire a net would touch held cells: swaps and sizes only
    repair_timing -setup -setup_margin $margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    set_dont_use $place_slvt_cells
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    puts "SLVT plan: [llength $pins] endpoints, [dict size $cone] cells may swap, [llength $held] held"
}
