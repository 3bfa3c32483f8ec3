# ============================================================================
# hold_census.tcl  Hold buffers by endpoint, clock leaves and stage
# ============================================================================

# HOLD_DB, HOLD_SPEF, HOLD_LIB_DIR (the Liberty copies), HOLD_LOG_DIR and
# HOLD_DEF_DIR (the stage logs and DEFs of the build that repaired hold) and
# HOLD_OUTPUT
set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source $root_dir/flow/blois_mre/config.tcl
source $root_dir/flow/lib/platform.tcl

source $root_dir/scripts/census_common.tcl

census_open HOLD {DB SPEF LIB_DIR LOG_DIR OUTPUT}

# ------------------------------------------------------------------ design ---

set corners {FF SS}
census_load HOLD $corners
# Hold repair saw the scan shift paths and the port budgets counted from
# the mean arrival, so the census takes both as well
set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc $root_dir/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
# The two clocks share no period, and every path query would warn of it
suppress_message STA 1010

# -------------------------------------------------------------- clock tree ---

# Every register, SRAM and clock gate clock pin with its clock, leaf net and
# nearest clock gate above it, which is empty on the ungated tree
set block [ord::get_db_block]
set sinks [census_sinks $block 1]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK" && ![dict exists $sinks [$inst getName]]} {
            fail "clock tree: [$inst getName] is clocked but not reached from clk or pclk"
        }
    }
}

# Late rising arrival at a clock pin at one corner, in ps, as the own clock
# report takes it
proc clock_arrival {sink corner} {
    set pin [sta::find_pin $sink/[dict get $::sinks $sink pin]]
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set time [expr {1e12 * [$path arrival]}]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
    }
    $paths finish
    if {$arrival eq ""} {
        fail "clock tree: $sink has no arrival at $corner"
    }
    return $arrival
}

# ------------------------------------------------------------ hold buffers ---

set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
        lappend buffers [list $number $inst]
    }
}
if {[llength $buffers] == 0} {
    fail "hold buffers: none in $::env(HOLD_DB)"
}
set buffers [lsort -integer -index 0 $buffers]

# Endpoints behind a cell, through any chain of buffers and logic: register
# and SRAM input pins, and output ports
proc endpoints_of {start} {
    set found {}
    set seen  [dict create [$start getName] 1]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach bterm [[$output getNet] getBTerms] {
                    lappend found [list "" [$bterm getName]]
                }
                foreach load [[$output getNet] getITerms] {
                    set target [$load getInst]
                    set name   [$target getName]
                    if {![$load isInputSignal]} {
                        continue
                    }
                    if {[[$target getMaster] isSequential] || [[$target getMaster] isBlock]} {
                        lappend found [list $name [[$load getMTerm] getName]]
                    } elseif {![dict exists $seen $name]} {
                        dict set seen $name 1
                        lappend next $target
                    }
                }
            }
        }
        set queue $next
    }
    return $found
}

proc endpoint_class {inst pin} {
    if {$inst eq ""} {
        return "output port"
    }
    if {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock]} {
        return "SRAM input"
    }
    return [expr {$pin eq "SI" ? "scan input" : "register input"}]
}

# The ungated tree of a clock counts as one gate
proc leaf_class {launch capture} {
    if {$launch eq "" || $capture eq ""} {
        return "port"
    }
    set from [dict get $::sinks $launch]
    set to   [dict get $::sinks $capture]
    if {[dict get $from sram] || [dict get $to sram]} {
        return "SRAM launch or capture"
    }
    if {[dict get $from leaf] eq [dict get $to leaf]} {
        return "same leaf net"
    }
    if {[dict get $from gate] eq [dict get $to gate]} {
        return "other leaf, same gate"
    }
    if {[dict get $from gate] ne "" && [dict get $to gate] ne ""} {
        return "different gates"
    }
    return "ungated against gated"
}

# The worst hold path at either corner to each endpoint names its launch and
# the hold cells on it. A buffer takes the classes of the worst endpoint whose
# path it lies on, else of the worst endpoint that it reaches.
set endpoints {}
set classes   {}
foreach entry $buffers {
    set buffer [lindex $entry 1]
    set name   [$buffer getName]
    set reached {}
    foreach endpoint [endpoints_of $buffer] {
        lassign $endpoint inst pin
        set key [string trimleft $inst/$pin /]
        lappend reached $key
        if {[dict exists $endpoints $key]} {
            continue
        }
        set object [expr {$inst eq "" ? [get_ports $pin] : [sta::find_pin $key]}]
        set path_end [find_timing_paths -path_delay min -to $object]
        set record [dict create kind [endpoint_class $inst $pin] leaf untimed slack 1e9 buffers 0 through {}]
        if {[llength $path_end] > 0} {
            set start  [get_property $path_end startpoint]
            set launch [expr {[$start is_top_level_port] ? "" : [[sta::sta_to_db_inst [$start instance]] getName]}]
            dict set record leaf  [leaf_class $launch $inst]
            dict set record slack [get_property $path_end slack]
            if {$launch ne "" && $inst ne ""} {
                foreach corner $corners {
                    dict set record $corner [expr {[clock_arrival $inst $corner] - [clock_arrival $launch $corner]}]
                }
            }

            # Slack less the delay of the hold cells on the path, which leaves
            # out the load that they take off their drivers
            set hold_delay 0.0
            set previous   0.0
            foreach point [get_property $path_end points] {
                set arrival [get_property $point arrival]
                if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> cell]} {
                    set hold_delay [expr {$hold_delay + $arrival - $previous}]
                    dict lappend record through $cell
                }
                set previous $arrival
            }
            dict set record bare [expr {[dict get $record slack] - $hold_delay}]
        }
        dict set endpoints $key $record
    }
    if {[llength $reached] == 0} {
        fail "hold buffers: $name feeds no endpoint"
    }
    set on_path [lmap key $reached {expr {$name in [dict get $endpoints $key through] ? $key : [continue]}}]
    set worst ""
    foreach key [expr {[llength $on_path] ? $on_path : $reached}] {
        if {$worst eq "" || [dict get $endpoints $key slack] < [dict get $endpoints $worst slack]} {
            set worst $key
        }
    }
    dict set endpoints $worst buffers [expr {[dict get $endpoints $worst buffers] + 1}]
    dict set classes $name [list [dict get $endpoints $worst kind] [dict get $endpoints $worst leaf]]
}

# ----------------------------------------------------------------- tables ---

proc class_table {title field order} {
    emit ""
    emit $title
    emit [format "%-24s %9s %8s %8s %8s %8s %8s %8s %8s %9s %9s" class endpoints buffers \
        FF_mean FF_worst SS_mean SS_worst slack bare met_bare its_cells]
    foreach class $order {
        set count 0
        set buffers 0
        set met 0
        set met_buffers 0
        set values {FF {} SS {} slack {} bare {}}
        dict for {key record} $::endpoints {
            if {[dict get $record $field] ne $class ||
                ([llength [dict get $record through]] == 0 && [dict get $record buffers] == 0)} {
                continue
            }
            incr count
            incr buffers [dict get $record buffers]
            foreach name {FF SS slack bare} {
                if {[dict exists $record $name]} {
                    dict lappend values $name [dict get $record $name]
                }
            }
            if {[dict exists $record bare] && [dict get $record bare] >= 0} {
                incr met
                incr met_buffers [dict get $record buffers]
            }
        }
        set figures {}
        foreach name {FF SS slack bare} {
            set list [dict get $values $name]
            if {[llength $list] == 0} {
                lappend figures -
            } else {
                lappend figures [format %.1f [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
            }
            if {$name in {FF SS}} {
                lappend figures [expr {[llength $list] ? [format %.1f [tcl::mathfunc::max {*}$list]] : "-"}]
            }
        }
        emit [format "%-24s %9d %8d %8s %8s %8s %8s %8s %8s %9d %9d" $class $count $buffers {*}$figures \
            $met $met_buffers]
    }
}

set kinds  {"scan input" "SRAM input" "register input" "output port"}
set leaves {"same leaf net" "other leaf, same gate" "different gates" "ungated against gated"
            "SRAM launch or capture" "port" "untimed"}
emit "hold buffers in $::env(HOLD_DB): [llength $buffers]"
emit "endpoints whose worst hold path passes a hold buffer, or to which a buffer is counted"
emit "skew is capture minus launch, late rising clock arrivals in ps, per endpoint"
emit "slack is the worst hold slack, bare the same less the hold cells on its path"
emit "met_bare counts the endpoints with a bare slack of 0 or more, its_cells their buffers"
class_table "by endpoint" kind $kinds
class_table "by clock leaves of launch and capture" leaf $leaves

emit ""
emit "buffers by endpoint and leaves"
emit [format "%-24s %s" "" [join [lmap heading {same_leaf same_gate other_gates ungated_gated SRAM port untimed} \
    {format %14s $heading}] ""]]
foreach kind $kinds {
    set counts {}
    foreach leaf $leaves {
        set count 0
        dict for {name pair} $classes {
            if {$pair eq [list $kind $leaf]} {
                incr count
            }
        }
        lappend counts [format %14d $count]
    }
    emit [format "%-24s %s" $kind [join $counts ""]]
}

# ------------------------------------------------------------------ stages ---

# The block keeps one counter for new instance names, so the numbers of the
# hold buffers rise from stage to stage. Each stage's DEF gives the count up
# to that stage. The stage log's own count is shown beside it, since a
# repair can insert a few hold cells that its summary line leaves out.
set first 0
emit ""
emit "buffers by the stage that inserted them"
emit [format "%-10s %8s %8s %10s %10s %s" stage buffers log first last [join [lmap kind $kinds {format %16s $kind}] ""]]
foreach {stage log def} {cts 4_cts.log 4_cts.def route 5_route.log 5_route.def eco 7_eco.log 7_eco.def} {
    foreach {folder file} [list $::env(HOLD_LOG_DIR) $log $::env(HOLD_DEF_DIR) $def] {
        if {![file readable $folder/$file]} {
            fail "stages: $file is missing in $folder"
        }
    }
    set channel [open $::env(HOLD_LOG_DIR)/$log r]
    set logged 0
    foreach {line inserted} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
        incr logged $inserted
    }
    close $channel
    set total [exec grep -c -E {^ +- hold[0-9]+ } $::env(HOLD_DEF_DIR)/$def]
    set count [expr {$total - $first}]
    set group [lrange $buffers $first [expr {$first + $count - 1}]]
    set counts {}
    foreach kind $kinds {
        set in_kind 0
        foreach entry $group {
            if {[lindex [dict get $classes [[lindex $entry 1] getName]] 0] eq $kind} {
                incr in_kind
            }
        }
        lappend counts [format %16d $in_kind]
    }
    emit [format "%-10s %8d %8d %10s %10s %s" $stage $count $logged hold[lindex $group 0 0] hold[lindex $group end 0] [join $counts ""]]
    incr first $count
}
if {$first != [llength $buffers]} {
    fail "stages: the stage DEFs count $first hold buffers, the database holds [llength $buffers]"
}
close $output
