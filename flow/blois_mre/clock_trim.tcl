# =============================================================================
# clock_trim.tcl  Sizing of clk tree buffers by measured arrival
# =============================================================================

# Rising late arrival of a clock pin, in ps
proc trim_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Tree buffers below a clock net, by level from the root, each with the
# register and SRAM clock pins below it. Clock gates and delay cells pass
# the walk on but are not sized.
proc trim_tree {root_net} {
    set levels {}
    set below  {}
    set parent {}
    set queue [list [list $root_net ""]]
    set depth 0
    while {[llength $queue] > 0} {
        set next {}
        set level {}
        foreach entry $queue {
            lassign $entry net owner
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {DFF|^SDF} $master] || [[$inst getMaster] isBlock]} {
                    for {set up $owner} {$up ne ""} {set up [dict get $parent $up]} {
                        dict lappend below $up $iterm
                    }
                    continue
                }
                if {!([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK") &&
                    ![regexp {^(BUF|INV|HB)} $master]} {
                    continue
                }
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set output [$other getNet]
                    }
                }
                if {$output eq ""} {
                    continue
                }
                dict set parent $inst $owner
                if {[string match BUF* $master]} {
                    lappend level $inst
                }
                lappend next [list $output $inst]
            }
        }
        if {[llength $level] > 0} {
            lappend levels $level
        }
        set queue $next
    }
    return [list $levels $below]
}

# Least and most arrival over sink pins
proc trim_span {sinks} {
    set least 1e9
    set most  -1e9
    foreach iterm $sinks {
        set arrival [trim_arrival $iterm]
        set least [expr {min($least, $arrival)}]
        set most  [expr {max($most, $arrival)}]
    }
    return [list $least $most]
}

# Greatest slew at the loads of an instance's output, in ps
proc trim_slew {inst} {
    set slew 0.0
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
    }
    return $slew
}

# Every buffer of the tree below root_net whose sinks leave the window of
# window_ps round the median sink takes, of the sizes given, the one that
# brings its least and most arrival nearest the window, with the slew at its
# loads within slew_ps. Buffers are taken from the root down, so that a
# whole branch moves before its leaves are trimmed.
proc trim_clock {root_net sizes window_ps slew_ps passes label} {
    lassign [trim_tree $root_net] levels below
    set all_sinks {}
    foreach inst [lindex $levels 0] {
        if {[dict exists $below $inst]} {
            lappend all_sinks {*}[dict get $below $inst]
        }
    }
    set arrivals {}
    foreach iterm $all_sinks {
        lappend arrivals [trim_arrival $iterm]
    }
    set arrivals [lsort -real $arrivals]
    set centre [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set low    [expr {$centre - $window_ps / 2.0}]
    set high   [expr {$centre + $window_ps / 2.0}]
    puts [format "%s: %d clk pins, %.1f to %.1f ps, window %.1f to %.1f ps" $label \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $low $high]

    set db [ord::get_db]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set resized 0
        foreach level [lrange $levels 1 end] {
            foreach inst $level {
                set start [[$inst getMaster] getName]
                if {[lsearch $sizes $start] < 0 || ![dict exists $below $inst]} {
                    continue
                }
                set sinks [dict get $below $inst]
                lassign [trim_span $sinks] least most
                if {$least >= $low && $most <= $high} {
                    continue
                }
                set best      $start
                set best_miss [expr {max(0.0, $low - $least) + max(0.0, $most - $high)}]
                foreach master $sizes {
                    if {$master eq $start} {
                        continue
                    }
                    $inst swapMaster [$db findMaster $master]
                    lassign [trim_span $sinks] least most
                    set miss [expr {max(0.0, $low - $least) + max(0.0, $most - $high)}]
                    if {$miss < $best_miss - 0.5 && [trim_slew $inst] <= $slew_ps} {
                        set best      $master
                        set best_miss $miss
                    }
                }
                $inst swapMaster [$db findMaster $best]
                if {$best ne $start} {
                    incr resized
                }
            }
        }
        lassign [trim_span $all_sinks] least most
        puts [format "%s: pass %d, %d buffers resized, %.1f to %.1f ps" $label $pass $resized $least $most]
    }
}
