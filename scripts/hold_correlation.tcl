# ============================================================================
# hold_correlation.tcl  Hold slack of a stage's estimate against routed
# ============================================================================

# Timing a database: HOLD_DB, HOLD_PARASITICS (placement, guides or the
# SPEF of the database), HOLD_LIB_DIR (the Liberty copies) and HOLD_TABLE,
# the endpoint table written. Comparing two tables: HOLD_ESTIMATE,
# HOLD_ROUTED and HOLD_OUTPUT, with HOLD_MARGIN, the hold margin of the
# estimating stage, and optionally HOLD_LATER, the table of a later
# repairing stage, with HOLD_LATER_MARGIN. Both margins default to the
# tree stage's.
set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source $root_dir/flow/blois_mre/config.tcl
source $root_dir/flow/lib/platform.tcl
source $root_dir/flow/lib/stage.tcl

set corners {fast slow}
set class_names {scan "scan input" sram "SRAM input" register "register input" port "output port"}
set started [clock seconds]

proc fail {message} {
    puts "FAIL $message"
    if {[info exists ::output]} {
        puts $::output "FAIL $message"
        close $::output
    }
    exit 1
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "setup $name is not set"
        }
    }
}

proc require_file {name} {
    if {![file readable $::env($name)]} {
        fail "setup $name: $::env($name) is not found"
    }
}

# Odb escapes the brackets of bus bits, which the timer's names do not
proc pin_name {inst_name mterm_name} {
    return [string map {\\ ""} $inst_name]/$mterm_name
}

# ---------------------------------------------------------- timing a view ---

proc measure {} {
    global root_dir design platform_dir vt_tags corner_tag hold_corner_tag corners
    global route_min_layer route_max_layer route_clock_min threads
    require {HOLD_DB HOLD_PARASITICS HOLD_LIB_DIR HOLD_TABLE}
    require_file HOLD_DB
    set parasitics $::env(HOLD_PARASITICS)
    if {$parasitics ni {placement guides}} {
        if {[file extension $parasitics] ne ".spef"} {
            fail "setup HOLD_PARASITICS is $parasitics, not placement, guides or a SPEF"
        }
        require_file HOLD_PARASITICS
    }
    if {![file isdirectory $::env(HOLD_LIB_DIR)]} {
        fail "setup HOLD_LIB_DIR: $::env(HOLD_LIB_DIR) is not found"
    }

    # ------------------------------------------------------------- design ---

    set_thread_count $threads
    source $platform_dir/liberty_suppressions.tcl
    foreach lef [lef_files $platform_dir $vt_tags] {
        read_lef $lef
    }
    set tags [dict create slow $corner_tag fast $hold_corner_tag]
    define_corners {*}[dict keys $tags]
    dict for {corner tag} $tags {
        foreach lib [concat [liberty_files $platform_dir $::env(HOLD_LIB_DIR) $tag $vt_tags] \
                            [macro_liberty_files $platform_dir]] {
            if {![file readable $lib]} {
                fail "setup Liberty $lib is not found"
            }
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(HOLD_DB)
    set ::clock_tree_built 1
    stage_read_sdc
    set_propagated_clock [all_clocks]
    # The two clocks share no period, and every path query would warn of it
    suppress_message STA 1010

    # --------------------------------------------------------- parasitics ---

    # Each view as its stage saw it: the tree stage on placement estimates
    # with clock wires at M5 values, the route stage on its global routes,
    # the final and repair stages on their extraction read for each corner
    switch -- $parasitics {
        placement {
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement
        }
        guides {
            # Global routing skips every net that has detailed wires, so the
            # routed database is read with the guides that it saved
            set guided 0
            foreach net [[ord::get_db_block] getNets] {
                if {[llength [$net getGuides]] > 0} {
                    incr guided
                }
            }
            if {$guided == 0} {
                fail "parasitics: $::env(HOLD_DB) holds no route guides"
            }
            set_routing_layers -signal $route_min_layer-$route_max_layer \
                -clock $route_clock_min-$route_max_layer
            estimate_parasitics -global_routing
        }
        default {
            foreach corner $corners {
                read_spef -corner $corner $parasitics
            }
        }
    }
    puts [format "view loaded in %d s" [expr {[clock seconds] - $::started}]]

    # ------------------------------------------------------- connectivity ---

    # The driver of every signal load, so that another view can tell
    # whether a path of this one still runs through the same cells
    set block  [ord::get_db_block]
    set table  [open $::env(HOLD_TABLE) w]
    puts $table "view $::env(HOLD_DB) $parasitics"
    set loads {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver ""
        set sinks  {}
        foreach iterm [$net getITerms] {
            set name [pin_name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                set driver $name
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $name
            }
        }
        foreach bterm [$net getBTerms] {
            set name [string map {\\ ""} [$bterm getName]]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $name
            } else {
                lappend sinks $name
            }
        }
        if {$driver eq ""} {
            set driver -
        }
        foreach sink $sinks {
            puts $table "load $sink $driver"
            dict set loads $sink 1
        }
    }
    if {[dict size $loads] == 0} {
        fail "connectivity: no signal loads in $::env(HOLD_DB)"
    }

    # ---------------------------------------------------------- endpoints ---

    # The worst hold path to every endpoint at each corner, with its slack,
    # its class, the number and delay of the hold cells on it and its load
    # pins
    foreach corner $corners {
        set classes {}
        set worst 1e30
        foreach path_end [find_timing_paths -path_delay min -corner $corner \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set pin  [$path_end pin]
            set name [get_full_name $pin]
            set role [$path_end check_role]
            if {$role eq "output hold"} {
                set class port
            } elseif {$role ne "hold"} {
                fail "endpoints: $name has a $role check, which no class takes"
            } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                set class sram
            } elseif {[get_property $pin lib_pin_name] eq "SI"} {
                set class scan
            } else {
                set class register
            }
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} {
                fail "endpoints: $name has no hold slack at $corner"
            }
            set path     {}
            set cells    0
            set delay    0.0
            set previous 0.0
            foreach point [get_property $path_end points] {
                set point_name [get_full_name [get_property $point pin]]
                set arrival    [get_property $point arrival]
                if {[dict exists $loads $point_name]} {
                    lappend path $point_name
                }
                if {[regexp {^hold\d+/Y$} $point_name]} {
                    incr cells
                    set delay [expr {$delay + $arrival - $previous}]
                }
                set previous $arrival
            }
            if {[lindex $path end] ne $name} {
                fail "endpoints: the path to $name does not end at a known load"
            }
            puts $table [format "endpoint %s %s %s %.3f %d %.3f %s" $corner $name $class $slack \
                $cells $delay [join $path " "]]
            dict incr classes $class
            set worst [expr {min($worst, $slack)}]
        }
        if {[dict size $classes] == 0} {
            fail "endpoints: no hold endpoints at $corner"
        }
        set reference [worst_slack -min -corner $corner]
        if {abs($reference - $worst) > 0.01} {
            fail [format "endpoints: worst endpoint %.2f ps at %s, the timer gives %.2f" $worst $corner $reference]
        }
        puts $table [format "corner %s %.3f" $corner $worst]
        puts [format "%s: worst hold slack %.2f ps, endpoints %s" $corner $worst $classes]
    }
    puts $table "end"
    close $table
    puts [format "table %s written in %d s" $::env(HOLD_TABLE) [expr {[clock seconds] - $::started}]]
}

# ---------------------------------------------------- comparing two views ---

proc read_table {name} {
    require_file $name
    set channel [open $::env($name) r]
    set view [dict create loads {} endpoints {} worst {} complete 0]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            view {
                dict set view title [lrange $fields 1 end]
            }
            load {
                if {[llength $fields] != 3} {
                    fail "$name line $number is not a load line: $line"
                }
                dict set view loads [lindex $fields 1] [lindex $fields 2]
            }
            endpoint {
                lassign $fields - corner endpoint class slack cells delay
                if {[llength $fields] < 8 || $corner ni $::corners ||
                    $class ni [dict keys $::class_names] || ![string is double -strict $slack] ||
                    ![string is integer -strict $cells] || ![string is double -strict $delay]} {
                    fail "$name line $number is not an endpoint line: $line"
                }
                dict set view endpoints $corner $endpoint [dict create class $class slack $slack \
                    cells $cells delay $delay path [lrange $fields 7 end]]
            }
            corner {
                dict set view worst [lindex $fields 1] [lindex $fields 2]
            }
            end {
                dict set view complete 1
            }
            default {
                fail "$name line $number is not understood: $line"
            }
        }
    }
    close $channel
    if {![dict get $view complete]} {
        fail "$name: $::env($name) ends before its end line"
    }
    foreach corner $::corners {
        if {![dict exists $view endpoints $corner] || ![dict exists $view worst $corner]} {
            fail "$name: $::env($name) has no endpoints at $corner"
        }
    }
    return $view
}

# A path runs through the same cells in the other view when each of its
# load pins has the same driver there
proc path_kept {path own other} {
    foreach pin $path {
        if {![dict exists $own $pin]} {
            fail "compare: $pin is on a path but not among the loads of its own view"
        }
        if {![dict exists $other $pin] || [dict get $other $pin] ne [dict get $own $pin]} {
            return 0
        }
    }
    return 1
}

proc emit {line} {
    puts $line
    puts $::output $line
}

# Nearest-rank quantile of a sorted list
proc quantile {values fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
    return [lindex $values $index]
}

proc statistics_row {label values} {
    set count [llength $values]
    if {$count == 0} {
        return [format "%-30s %7d" $label 0]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + ($value - $mean) ** 2}]
    }
    set deviation [expr {$count > 1 ? sqrt($sum / ($count - 1)) : 0.0}]
    return [format "%-30s %7d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $label $count $mean $deviation \
        [quantile $values 0.001] [quantile $values 0.01] [quantile $values 0.05] [lindex $values 0]]
}

proc statistics_heading {} {
    emit [format "%-30s %7s %8s %8s %8s %8s %8s %8s" group count mean_ps sigma_ps q0.1%_ps q1%_ps q5%_ps min_ps]
}

proc entry_table {title entries order_field} {
    emit ""
    emit $title
    emit [format "%-16s %6s %11s %10s %10s  %s" class cells estimate_ps routed_ps diff_ps endpoint]
    set order {}
    dict for {endpoint entry} $entries {
        lappend order [list [dict get $entry $order_field] $endpoint]
    }
    foreach pair [lrange [lsort -real -index 0 $order] 0 9] {
        set entry [dict get $entries [lindex $pair 1]]
        emit [format "%-16s %6d %11.2f %10.2f %10.2f  %s" [dict get $::class_names [dict get $entry class]] \
            [dict get $entry cells] [dict get $entry estimate] [dict get $entry routed] \
            [dict get $entry difference] [lindex $pair 1]]
    }
}

proc least {values} {
    return [expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "none"}]
}

proc compare {} {
    global corners cts_hold_margin class_names
    require {HOLD_ESTIMATE HOLD_ROUTED HOLD_OUTPUT}
    set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $cts_hold_margin}]
    set later_margin [expr {[info exists ::env(HOLD_LATER_MARGIN)] ? $::env(HOLD_LATER_MARGIN) : $cts_hold_margin}]
    foreach value [list $margin $later_margin] {
        if {![string is double -strict $value] || $value < 0} {
            fail "setup margin $value is not a number of ps"
        }
    }
    set estimate [read_table HOLD_ESTIMATE]
    set routed   [read_table HOLD_ROUTED]
    set later    ""
    if {[info exists ::env(HOLD_LATER)] && $::env(HOLD_LATER) ne ""} {
        set later [read_table HOLD_LATER]
    }
    set ::output [open $::env(HOLD_OUTPUT) w]
    set loads_estimate [dict get $estimate loads]
    set loads_routed   [dict get $routed loads]

    emit "estimate: [dict get $estimate title]"
    emit "routed:   [dict get $routed title]"
    if {$later ne ""} {
        emit "later:    [dict get $later title], repaired with $later_margin ps"
    }
    emit "difference is routed minus estimate hold slack, in ps"
    emit "quantiles are nearest-rank"
    emit "a path is changed when a load pin on the worst path of either view has another driver in the other"
    emit "hold cells are counted on the worst path of either view"

    # ------------------------------------------------------------ pairing ---

    foreach corner $corners {
        set ends_estimate [dict get $estimate endpoints $corner]
        set ends_routed   [dict get $routed endpoints $corner]
        set kept    {}
        set changed {}
        set missing {}
        dict for {endpoint record} $ends_estimate {
            if {![dict exists $ends_routed $endpoint]} {
                lappend missing "$endpoint (estimate only)"
                continue
            }
            set other [dict get $ends_routed $endpoint]
            set entry [dict create class [dict get $record class] \
                estimate [dict get $record slack] routed [dict get $other slack] \
                difference [expr {[dict get $other slack] - [dict get $record slack]}] \
                cells [expr {max([dict get $record cells], [dict get $other cells])}]]
            if {[path_kept [dict get $record path] $loads_estimate $loads_routed] &&
                [path_kept [dict get $other path] $loads_routed $loads_estimate]} {
                dict set kept $endpoint $entry
            } else {
                dict set changed $endpoint $entry
            }
        }
        dict for {endpoint record} $ends_routed {
            if {![dict exists $ends_estimate $endpoint]} {
                lappend missing "$endpoint (routed only)"
            }
        }
        if {[dict size $kept] == 0} {
            fail "compare: no endpoint at $corner keeps its path"
        }
        dict set pairs $corner [dict create kept $kept changed $changed missing $missing]
    }

    # Repair works at each endpoint on the corner of its least slack, so a
    # margin taken off there takes off the hold cells' delay in the ratio
    # of their delay at each corner to theirs at the repairing one
    set ratios {}
    foreach corner $corners {
        dict set ratios $corner {}
    }
    set scale {}
    dict for {endpoint record} [dict get $estimate endpoints [lindex $corners 0]] {
        set repairing ""
        foreach corner $corners {
            if {![dict exists $estimate endpoints $corner $endpoint]} {
                continue
            }
            set slack [dict get $estimate endpoints $corner $endpoint slack]
            if {$repairing eq "" || $slack < $least_slack} {
                set repairing $corner
                set least_slack $slack
            }
        }
        set base [dict get $estimate endpoints $repairing $endpoint delay]
        foreach corner $corners {
            if {$base > 0 && [dict exists $estimate endpoints $corner $endpoint] &&
                [dict get $estimate endpoints $corner $endpoint delay] > 0} {
                set ratio [expr {[dict get $estimate endpoints $corner $endpoint delay] / $base}]
                dict set scale $corner $endpoint $ratio
                dict lappend ratios $corner $ratio
            }
        }
    }

    foreach corner $corners {
        set kept    [dict get $pairs $corner kept]
        set changed [dict get $pairs $corner changed]
        set missing [dict get $pairs $corner missing]

        emit ""
        emit "=== $corner corner"
        emit [format "worst hold slack: estimate %.2f ps, routed %.2f ps" \
            [dict get $estimate worst $corner] [dict get $routed worst $corner]]
        emit [format "endpoints: %d kept their path, %d changed, %d in one view only" \
            [dict size $kept] [dict size $changed] [llength $missing]]
        foreach line [lrange $missing 0 9] {
            emit "    $line"
        }

        # ----------------------------------------------------- statistics ---

        emit ""
        emit "difference on kept paths, by endpoint class and hold cells"
        statistics_heading
        foreach {class label} $class_names {
            foreach {buffered suffix} {1 ", hold cells" 0 ", none"} {
                set values {}
                dict for {endpoint entry} $kept {
                    if {[dict get $entry class] eq $class && ([dict get $entry cells] > 0) == $buffered} {
                        lappend values [dict get $entry difference]
                    }
                }
                emit [statistics_row $label$suffix $values]
            }
        }
        foreach {buffered label} {1 "all with hold cells" 0 "all without" -1 "all kept paths"} {
            set values {}
            dict for {endpoint entry} $kept {
                if {$buffered < 0 || ([dict get $entry cells] > 0) == $buffered} {
                    lappend values [dict get $entry difference]
                }
            }
            emit [statistics_row $label $values]
        }
        set all [lsort -real $values]

        # Repair leaves an endpoint at or just above the margin, so the bands
        # next to it are the ones that bound the margin
        emit ""
        emit "difference on kept paths, by estimated hold slack"
        statistics_heading
        set bands [list -1e30 $margin [expr {$margin + 5}] [expr {$margin + 10}] \
            [expr {$margin + 20}] [expr {$margin + 40}] [expr {$margin + 80}] 1e30]
        set near {}
        for {set band 0} {$band < [llength $bands] - 1} {incr band} {
            set low  [lindex $bands $band]
            set high [lindex $bands $band+1]
            set values {}
            dict for {endpoint entry} $kept {
                set slack [dict get $entry estimate]
                if {$slack >= $low && $slack < $high} {
                    lappend values [dict get $entry difference]
                    if {$band <= 2} {
                        lappend near [dict get $entry difference]
                    }
                }
            }
            if {$low < -1e29} {
                set label "below [format %g $high]"
            } elseif {$high > 1e29} {
                set label "[format %g $low] and above"
            } else {
                set label "[format %g $low] to [format %g $high]"
            }
            emit [statistics_row "estimate $label" $values]
        }
        set near [lsort -real $near]

        entry_table "ten worst differences on kept paths" $kept difference

        # -------------------------------------------------- changed paths ---

        emit ""
        emit "changed paths, by endpoint class"
        statistics_heading
        foreach {class label} $class_names {
            set values {}
            dict for {endpoint entry} $changed {
                if {[dict get $entry class] eq $class} {
                    lappend values [dict get $entry difference]
                }
            }
            emit [statistics_row $label $values]
        }
        entry_table "ten least routed slacks on changed paths" $changed routed

        # --------------------------------------------------------- margin ---

        # A margin M in place of the stage's own moves every endpoint with
        # hold cells by M less that margin at its repairing corner, and leaves
        # the others as they are. This takes every such endpoint as repaired
        # to the margin, which is pessimistic where a cell overshoots.
        set median [lindex [lsort -real [dict get $ratios $corner]] [expr {[llength [dict get $ratios $corner]] / 2}]]
        if {$median eq ""} {
            set median 1.0
        }
        set repaired {}
        set others   {}
        dict for {endpoint entry} $kept {
            if {[dict get $entry cells] > 0} {
                set ratio $median
                if {[dict exists $scale $corner $endpoint]} {
                    set ratio [dict get $scale $corner $endpoint]
                }
                set later_slack ""
                if {$later ne "" && [dict exists $later endpoints $corner $endpoint]} {
                    set later_slack [dict get $later endpoints $corner $endpoint slack]
                }
                lappend repaired [list [dict get $entry routed] $ratio $later_slack]
            } else {
                set later_slack ""
                if {$later ne "" && [dict exists $later endpoints $corner $endpoint]} {
                    set later_slack [dict get $later endpoints $corner $endpoint slack]
                }
                lappend others [list [dict get $entry routed] $later_slack]
            }
        }
        emit ""
        emit [format "margin of the estimating stage: %g ps" $margin]
        emit [format "hold cell delay here over that at the repairing corner: median %.2f" $median]
        emit [format "least routed slack on kept paths: %s ps with hold cells, %s ps without" \
            [least [lmap item $repaired {lindex $item 0}]] [least [lmap item $others {lindex $item 0}]]]
        if {[llength $repaired] > 0} {
            emit [format "margin that leaves every kept endpoint with hold cells at 0 ps or more: %.2f ps" \
                [expr {$margin - [least [lmap item $repaired {expr {[lindex $item 0] / [lindex $item 1]}}]]}]]
        }
        emit [format "margin from the worst difference:  all kept paths %6.2f ps, estimate below %g ps %s" \
            [expr {-[lindex $all 0]}] [expr {$margin + 10}] \
            [expr {[llength $near] ? [format "%.2f ps" [expr {-[lindex $near 0]}]] : "none"}]]
        foreach {fraction label} {0.001 0.1% 0.01 1%} {
            emit [format "margin from the %-4s quantile:     all kept paths %6.2f ps, estimate below %g ps %s" \
                $label [expr {-[quantile $all $fraction]}] [expr {$margin + 10}] \
                [expr {[llength $near] ? [format "%.2f ps" [expr {-[quantile $near $fraction]}]] : "none"}]]
        }

        emit ""
        emit "kept endpoints below 0 ps routed, and below the later margin in the later view, for a margin M"
        emit [format "%9s %18s %18s %18s" margin_ps repaired_below_0 others_below_0 later_below_margin]
        set candidates {}
        for {set candidate 0} {$candidate < $margin} {incr candidate 2} {
            lappend candidates $candidate
        }
        lappend candidates $margin
        foreach candidate $candidates {
            set shift [expr {$margin - $candidate}]
            set below_repaired 0
            set below_others   0
            set later_below    0
            foreach item $repaired {
                lassign $item slack ratio later_slack
                if {$slack - $shift * $ratio < 0} {
                    incr below_repaired
                }
                if {$later_slack ne "" && $later_slack - $shift * $ratio < $later_margin} {
                    incr later_below
                }
            }
            foreach item $others {
                lassign $item slack later_slack
                if {$slack < 0} {
                    incr below_others
                }
                if {$later_slack ne "" && $later_slack < $later_margin} {
                    incr later_below
                }
            }
            emit [format "%9g %18d %18d %18s" $candidate $below_repaired $below_others \
                [expr {$later ne "" ? $later_below : "-"}]]
        }
    }
    emit ""
    emit [format "compared in %d s" [expr {[clock seconds] - $::started}]]
    close $::output
}

# -------------------------------------------------------------------- run ---

if {[info exists ::env(HOLD_DB)]} {
    measure
} elseif {[info exists ::env(HOLD_ESTIMATE)] || [info exists ::env(HOLD_ROUTED)]} {
    compare
} else {
    fail "setup neither HOLD_DB nor HOLD_ESTIMATE and HOLD_ROUTED is set"
}
