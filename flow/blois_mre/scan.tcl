# =============================================================================
# scan.tcl  Blois-MRE scan flip-flop swap and chain stitching
# =============================================================================

# OpenROAD's scan_replace crashes on this platform, so flops are swapped and
# stitched here in the database.

# ------------------------------------------------------------- flop swap ---

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# Both keep QN = !D with SE low, and shift QN = !SI with SE high, so the
# function is unchanged and each chain inverts at every stage.
proc scan_replace_flops {block} {
    set db       [ord::get_db]
    set scan_net [[$block findBTerm scan_en] getNet]
    set swapped  0
    set kept     {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|SL|R)$} $master -> edge drive vt]} {
            if {[string match DFF* $master]} {
                lappend kept "[$inst getName] $master"
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

        # Connections of the plain flop
        set name        [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_net
        incr swapped
    }
    puts "Scan: $swapped flip-flops swapped to scan flip-flops"
    foreach line $kept {
        puts "Scan: no scan twin, left out of the chains: $line"
    }
    if {[llength $kept]} {
        error "scan: [llength $kept] flip-flops have no scan twin"
    }
}

# ---------------------------------------------------------- net tracing ---

# The instance driving a net, or the name of the input port on it
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return {none {}}
}

# Clock port reached from a clock pin through buffers, inverters and gates
proc scan_clock_port {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [scan_driver $net] kind object
        if {$kind ne "inst"} {
            return $object
        }
        switch -glob -- [[$object getMaster] getName] {
            ICG*             { set iterm [$object findITerm CLK] }
            BUF* - INV* - HB* { set iterm [$object findITerm A] }
            default          { return "" }
        }
    }
    return ""
}

# Flop or port feeding a data pin through buffers and inverters only
proc scan_data_source {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {none {}}
        }
        lassign [scan_driver $net] kind object
        if {$kind ne "inst"} {
            return [list $kind $object]
        }
        switch -glob -- [[$object getMaster] getName] {
            BUF* - INV* { set iterm [$object findITerm A] }
            SDF* - DFF* { return [list flop $object] }
            default     { return {logic {}} }
        }
    }
    return {none {}}
}

proc scan_position {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Flops and ports behind a data pin, through buffers, inverters and at most
# four other gates, or "logic" where the cone is larger
proc scan_cone_sources {iterm} {
    set sources {}
    set seen    {}
    set gates   0
    set queue   [list $iterm]
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        lassign [scan_driver $net] kind object
        if {$kind eq "port"} {
            lappend sources [list port $object]
            continue
        } elseif {$kind ne "inst"} {
            continue
        }
        switch -glob -- [[$object getMaster] getName] {
            SDF* - DFF* {
                lappend sources [list flop $object]
                continue
            }
            TIE* {
                continue
            }
            BUF* - INV* - HB* {}
            default {
                if {[incr gates] > 4} {
                    return logic
                }
            }
        }
        foreach input [$object getITerms] {
            if {[$input isInputSignal]} {
                lappend queue $input
            }
        }
    }
    return $sources
}

# ---------------------------------------------------- synchronizer pairs ---

# Synchronizer first stages take data from another domain or an asynchronous
# port. Each is kept ahead of the flop it feeds, and never ends a chain.
# The reset synchronizers are found first, each stage straight from a reset
# pin or its first stage. A synchronizer with a synchronous clear has a gate
# ahead of D, so the others are found by their small cones: flops of another
# domain, with nothing else but the local reset (reset pins, the test bypass
# port and the reset synchronizer stages).
proc scan_sync_pairs {domain_of async_ports bypass_ports} {
    set first_stage {}
    set follower    {}
    set reset_stage {}
    dict for {inst port} $domain_of {
        lassign [scan_data_source [$inst findITerm D]] kind source
        if {$kind eq "port" && $source in $async_ports} {
            dict set first_stage $inst 1
            dict set reset_stage $inst 1
        }
    }
    dict for {inst port} $domain_of {
        lassign [scan_data_source [$inst findITerm D]] kind source
        if {$kind eq "flop" && [dict exists $first_stage $source] && [dict get $domain_of $source] eq $port} {
            dict set follower $source $inst
            dict set reset_stage $inst 1
        }
    }

    set cone {}
    dict for {inst port} $domain_of {
        if {[dict exists $reset_stage $inst]} {
            continue
        }
        set other {}
        set own   {}
        set sources [scan_cone_sources [$inst findITerm D]]
        if {$sources eq "logic"} {
            continue
        }
        foreach source $sources {
            lassign $source kind object
            if {$kind eq "port" && $object in [concat $async_ports $bypass_ports]} {
                continue
            } elseif {$kind eq "flop" && [dict exists $reset_stage $object] &&
                      [dict get $domain_of $object] eq $port} {
                continue
            } elseif {$kind eq "flop" && [dict exists $domain_of $object] &&
                      [dict get $domain_of $object] ne $port} {
                lappend other $object
            } else {
                lappend own $object
            }
        }
        if {[llength $other] && ![llength $own]} {
            dict set first_stage $inst 1
        }
        dict set cone $inst [lsort -unique $own]
    }

    # The follower's cone holds its first stage alone
    dict for {inst own} $cone {
        if {[llength $own] == 1} {
            set source [lindex $own 0]
            if {[dict exists $first_stage $source] && ![dict exists $follower $source] &&
                [dict get $domain_of $source] eq [dict get $domain_of $inst]} {
                dict set follower $source $inst
            }
        }
    }
    puts "Scan: [dict size $first_stage] synchronizer first stages, [dict size $follower] with their follower"
    return [list $first_stage $follower]
}

# Clock domain of every scan flop
proc scan_domains {block domain_chains} {
    set domain_of {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set port [scan_clock_port [$inst findITerm CLK]]
        if {![dict exists $domain_chains $port]} {
            error "scan: clock of [$inst getName] traces to '$port', not to a chain clock"
        }
        dict set domain_of $inst $port
    }
    return $domain_of
}

# ------------------------------------------------------------- stitching ---

# Chains per clock domain, balanced by flop count, each cut from the domain's
# flops in order of x and then ordered by nearest neighbour from its scan input
proc scan_stitch_chains {block domain_chains async_ports bypass_ports} {
    set domain_of [scan_domains $block $domain_chains]
    set flops_of  {}
    dict for {inst port} $domain_of {
        dict lappend flops_of $port $inst
    }

    lassign [scan_sync_pairs $domain_of $async_ports $bypass_ports] first_stage follower
    set followers [dict values $follower]

    dict for {port chains} $domain_chains {
        if {![dict exists $flops_of $port]} {
            error "scan: no flops in the domain of $port"
        }

        # Units of one flop, or a first stage with its follower
        set units {}
        foreach inst [dict get $flops_of $port] {
            if {$inst in $followers} {
                continue
            }
            set unit [list $inst]
            if {[dict exists $follower $inst]} {
                lappend unit [dict get $follower $inst]
            }
            lappend units [concat [scan_position $inst] [list $unit]]
        }
        set units [lsort -integer -index 0 $units]

        # Cut into chains of equal flop count
        set total  [llength [dict get $flops_of $port]]
        set count  [llength $chains]
        set index  0
        set placed 0
        set groups {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set target [expr {round(double($total) * ($chain + 1) / $count)}]
            set group  {}
            while {$placed < $target && $index < [llength $units]} {
                set unit [lindex $units $index]
                lappend group $unit
                incr placed [llength [lindex $unit 2]]
                incr index
            }
            lappend groups $group
        }

        foreach chain $chains group $groups {
            scan_connect_chain $block $chain $group $first_stage
        }
    }
}

# Orders one chain's units by nearest neighbour from its scan input pin and
# wires scan_in, SI to QN along the chain, and scan_out
proc scan_connect_chain {block chain group first_stage} {
    set in_term  [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set box      [$in_term getBBox]
    set x        [expr {([$box xMin] + [$box xMax]) / 2}]
    set y        [expr {([$box yMin] + [$box yMax]) / 2}]

    set order {}
    while {[llength $group]} {
        set best      0
        set best_cost inf
        set position  0
        foreach unit $group {
            set cost [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best      $position
            }
            incr position
        }
        set unit  [lindex $group $best]
        set group [lreplace $group $best $best]
        set flops [lindex $unit 2]
        lappend order {*}$flops
        lassign [scan_position [lindex $flops end]] x y
    }

    # A lone first stage at the end trades places with the flop before it
    if {[dict exists $first_stage [lindex $order end]] && [llength $order] > 1} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net    [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $net
        }
    }

    # The tie that held scan_out low goes when it drives nothing else
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tie_net
        } else {
            # A tie net that still holds other ports low keeps the scan port's
            # name, and the written netlist would then join it to that port
            $tie_net rename "scan_tie_$chain"
        }
    } elseif {$tie_net ne "NULL"} {
        $tie_net rename "scan_tie_$chain"
    }
    puts "Scan: chain $chain has [llength $order] flops"
}

# ------------------------------------------------------------ restitching ---

# SI pins and output ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set next {}
        foreach current $queue {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list si $iterm]
                } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    return $found
}

# The flops of one chain in shift order, from its scan input port
proc scan_chain_order {block chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {1} {
        set loads [scan_loads $net]
        set si    [lsearch -all -inline -index 0 $loads si]
        if {[llength $si] == 1} {
            set inst [[lindex $si 0 1] getInst]
            lappend order $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $si] == 0 && [llength $loads] > 0} {
            return $order
        } else {
            error "scan: chain $chain forks or ends without its scan output after [llength $order] flops"
        }
    }
}

# Buffers whose output drives nothing any more, and their nets
proc scan_remove_dead_buffers {block candidates} {
    set removed 0
    while {[llength $candidates]} {
        set next {}
        foreach inst $candidates {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            if {$input ne "NULL"} {
                foreach iterm [$input getITerms] {
                    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        lappend next [$iterm getInst]
                    }
                }
            }
        }
        set candidates $next
    }
    return $removed
}

# Each chain keeps its flops and is ordered again once the tree is built:
# flops of one clock leaf follow each other, and a move to another leaf
# costs distance, more so towards a later leaf, since there the shift path
# needs hold delay. leaf_arrival holds the mean arrival of each leaf net.
proc scan_restitch_chains {block domain_chains async_ports bypass_ports leaf_arrival switch_um late_um_per_ps} {
    set domain_of [scan_domains $block $domain_chains]
    lassign [scan_sync_pairs $domain_of $async_ports $bypass_ports] first_stage follower
    set followers [dict values $follower]
    set switch_cost [ord::microns_to_dbu $switch_um]
    set late_cost   [ord::microns_to_dbu $late_um_per_ps]

    foreach chain [concat {*}[dict values $domain_chains]] {
        set old_order [scan_chain_order $block $chain]
        set head_net  [[[lindex $old_order 0] findITerm SI] getNet]

        # Units of one flop, or a first stage with its follower
        set units {}
        foreach inst $old_order {
            if {$inst in $followers} {
                continue
            }
            set unit [list $inst]
            if {[dict exists $follower $inst]} {
                lappend unit [dict get $follower $inst]
            }
            set leaf [[[$inst findITerm CLK] getNet] getName]
            lappend units [concat [scan_position $inst] [list $leaf $unit]]
        }

        # Nearest unit first, with the cost of a change of leaf
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaf ""
        set arrival 0.0
        set order {}
        set changes 0
        set late_changes 0
        while {[llength $units]} {
            set best 0
            set best_cost inf
            set position 0
            foreach unit $units {
                lassign $unit ux uy unit_leaf
                set cost [expr {abs($ux - $x) + abs($uy - $y)}]
                if {$leaf ne "" && $unit_leaf ne $leaf} {
                    set later [expr {max(0.0, [dict get $leaf_arrival $unit_leaf] - $arrival)}]
                    set cost  [expr {$cost + $switch_cost + $late_cost * $later}]
                }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $position
                }
                incr position
            }
            lassign [lindex $units $best] x y unit_leaf flops
            set units [lreplace $units $best $best]
            if {$leaf ne "" && $unit_leaf ne $leaf} {
                incr changes
                if {[dict get $leaf_arrival $unit_leaf] > $arrival + 2.0} {
                    incr late_changes
                }
            }
            set leaf $unit_leaf
            set arrival [dict get $leaf_arrival $leaf]
            lappend order {*}$flops
            lassign [scan_position [lindex $flops end]] x y
        }
        if {[dict exists $first_stage [lindex $order end]] && [llength $order] > 1} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        # The scan output's load, a port buffer or the port itself
        # The walk back from the port stops at a buffer that also drives
        # other loads, since a repair buffer on the last flop's output can
        # serve the logic as well as the port, and must keep its input.
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        lassign [scan_driver [$out_term getNet]] kind driver
        set tail $out_term
        while {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]]} {
            set tail_net [$tail getNet]
            if {[llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] > 2} {
                break
            }
            set tail [$driver findITerm A]
            lassign [scan_driver [$tail getNet]] kind driver
        }

        # Rewire, then drop the buffers that only served the old order
        set dead {}
        set net $head_net
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $net} {
                $si disconnect
                $si connect $net
                lassign [scan_driver $old] kind driver
                if {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]]} {
                    lappend dead $driver
                }
            }
            set net [[$inst findITerm QN] getNet]
        }
        set old [$tail getNet]
        if {$old ne $net} {
            $tail disconnect
            $tail connect $net
            lassign [scan_driver $old] kind driver
            if {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]]} {
                lappend dead $driver
            }
        }
        set removed [scan_remove_dead_buffers $block $dead]
        puts "Scan: chain $chain ordered again, [llength $order] flops, $changes changes of leaf, $late_changes to a later leaf, $removed buffers removed"
    }
}

# ------------------------------------------------------- scan enable tree ---

# Loads with their places, cut across the longer side into groups of at
# most limit, each group as full as the count allows
proc scan_split {loads limit} {
    set count [llength $loads]
    if {$count <= $limit} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut [expr {$count * ($groups / 2) / $groups}]
    return [concat [scan_split [lrange $sorted 0 $cut-1] $limit] \
                   [scan_split [lrange $sorted $cut end] $limit]]
}

# The resizer strings BUFx16f and BUFx24 along scan_en, 34 levels deep and
# 118 um2 in run 16, although scan_en is static in each mode. The tree
# stage removes the buffers of global placement once the clock tree is
# built, and builds a tree of small buffers. Its nets are dont_touch, so
# that repair leaves them.
proc scan_enable_tree {block port leaf_master leaf_limit branch_master branch_limit} {
    set db   [ord::get_db]
    set root [[$block findBTerm $port] getNet]

    # Loads behind the repair buffers
    set buffers {}
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set queue $next
    }

    set loads {}
    foreach iterm $sinks {
        $iterm disconnect
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Leaves, then branches, each at the centre of its loads
    set master [$db findMaster $leaf_master]
    set limit  $leaf_limit
    set level  0
    set added  0
    while {$level == 0 || [llength $loads] > $limit} {
        set next  {}
        set index 0
        foreach group [scan_split $loads $limit] {
            set name "scan_enable_${level}_$index"
            set inst [odb::dbInst_create $block $master "${name}_buffer"]
            set net  [odb::dbNet_create $block $name]
            [$inst findITerm Y] connect $net
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            $net setDoNotTouch 1
            lappend next [list [$inst findITerm A] $x $y]
            incr index
            incr added
        }
        set loads $next
        set master [$db findMaster $branch_master]
        set limit  $branch_limit
        incr level
    }
    foreach load $loads {
        [lindex $load 0] connect $root
    }
    $root setDoNotTouch 1
    puts "Scan: enable tree of $added buffers in $level levels on [llength $sinks] loads,\
          [llength $buffers] repair buffers removed"
}
