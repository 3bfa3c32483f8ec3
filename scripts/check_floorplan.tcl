# =============================================================================
# check_floorplan.tcl  Floorplan and scan targets on the placed block
# =============================================================================

# Run in OpenROAD from the project root with FLOORPLAN_DB and PLACED_DB set.
# Exits 1 when a target is missed or a check cannot run.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source $root_dir/flow/blois_mre/config.tcl

# Targets of the specification
set target_ratio         1.4
set target_utilization   56.0
set utilization_margin   1.5
set target_chains        16
set target_top_layer     M7
set channel_range        {16.0 20.0}
set clock_pin_window     5.0

set failures 0
set passes   0

proc result {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $name $detail"
    } else {
        incr failures
        puts "FAIL $name $detail"
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------- databases ---

foreach variable {FLOORPLAN_DB PLACED_DB} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL input $variable is not set or missing"
        puts "check_floorplan: 0 passed, 1 failed"
        exit 1
    }
}

# ------------------------------------------------------------- utilization ---

read_db $::env(PLACED_DB)
set db [ord::get_db]

# Utilization as sized, after the clock tree and hold repair. On a placed
# database that is the placed utilization plus the growth from placement to
# the repaired layout of the release 1.2 flow, 53.26% to 54.84% in its
# release run (run 14). Run 8 measured 2.9 points with the 3,400 hold
# buffers of the release 1.0 tree.
set repair_growth 1.6
proc core_utilization {block} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {100.0 * $used / $core_area}]
}
if {[info exists ::env(REPAIRED_DB)] && [file exists $::env(REPAIRED_DB)]} {
    set repaired_db [odb::dbDatabase_create]
    odb::read_db $repaired_db $::env(REPAIRED_DB)
    set utilization [core_utilization [[$repaired_db getChip] getBlock]]
    set basis "after repair"
} else {
    set utilization [expr {[core_utilization [ord::get_db_block]] + $repair_growth}]
    set basis "placed plus $repair_growth points of tree and repair"
}
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.2f%% of the core, %s, target %.1f +- %.1f" \
        $utilization $basis $target_utilization $utilization_margin]

# ----------------------------------------------------------------- outline ---

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The die is the outline handed on. Its width must lie within one site of
# 1.4 times its height, or its height within one row of the width over 1.4.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set row        [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set width_off  [expr {abs($die_width - $target_ratio * $die_height)}]
set height_off [expr {abs($die_height - $die_width / $target_ratio)}]
result outline_ratio [expr {$width_off <= $site_width || $height_off <= $row_height}] \
    [format "die %.3f x %.3f um, width over height %.4f, %.3f um from %.1f times the height" \
        $die_width $die_height [expr {$die_width / $die_height}] $width_off $target_ratio]

puts [format "INFO utilization %.2f%% of the core after placement" [core_utilization $block]]

# ------------------------------------------------------------------ macros ---

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName]:[$inst getOrient]"
    }
}
result macro_orientation [expr {[llength $macros] == 8 && [llength $wrong] == 0}] \
    "[llength $macros] macros, not R0 or MY: [join $wrong {, }]"

# Macros of one wrapper name, ordered west to east
proc macros_of {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# Facing pairs: MY then R0 across a channel, pairs abutting back to back.
# Flush means within one row, since macros are snapped to put their pins on
# the M4 tracks.
proc check_pairs {name row edge core channel_range} {
    set problems {}
    set flush [ord::microns_to_dbu 0.27]
    if {[llength $row] % 2} {
        lappend problems "odd count [llength $row]"
    }
    for {set index 0} {$index < [llength $row]} {incr index} {
        set inst [lindex $row $index]
        set box  [$inst getBBox]
        set want [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $want} {
            lappend problems "[$inst getName] is [$inst getOrient], not $want"
        }
        if {$edge eq "north" && abs([$box yMax] - [$core yMax]) >= $flush} {
            lappend problems "[$inst getName] not flush with the north edge"
        }
        if {$edge eq "south" && abs([$box yMin] - [$core yMin]) >= $flush} {
            lappend problems "[$inst getName] not flush with the south edge"
        }
        if {$index == 0} {
            continue
        }
        set gap [um [expr {[$box xMin] - [[[lindex $row [expr {$index - 1}]] getBBox] xMax]}]]
        if {$index % 2} {
            lassign $channel_range low high
            if {$gap < $low || $gap > $high} {
                lappend problems [format "channel before %s is %.2f um" [$inst getName] $gap]
            }
        } elseif {$gap != 0} {
            lappend problems [format "pair before %s does not abut (%.2f um)" [$inst getName] $gap]
        }
    }
    return $problems
}

set linebuf [macros_of $macros *u_lb?.u_mem]
set problems [check_pairs linebuf $linebuf north $core $channel_range]
result linebuf_row [expr {[llength $linebuf] == 6 && [llength $problems] == 0}] \
    "[llength $linebuf] line-buffer SRAMs along the north edge [join $problems {, }]"

set map [macros_of $macros *u_map?.u_mem]
set problems [check_pairs map $map south $core $channel_range]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $map {
    if {[[$inst getBBox] xMin] < $middle} {
        lappend problems "[$inst getName] west of the middle"
    }
}
result map_pair [expr {[llength $map] == 2 && [llength $problems] == 0}] \
    "[llength $map] map SRAMs on the south edge east of the middle [join $problems {, }]"

# ------------------------------------------------------------------- halos ---

# No cell may sit in a macro's halo, except where the macro abuts another
# macro or the core edge
set pin_halo   [ord::microns_to_dbu $floorplan_halo_pin_side]
set other_halo [ord::microns_to_dbu $floorplan_halo_other]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set west $pin_halo
        set east $other_halo
    } else {
        set west $other_halo
        set east $pin_halo
    }
    lappend zones [list [$inst getName] \
        [expr {[$box xMin] - $west}] [expr {[$box yMin] - $other_halo}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $other_halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders "[$inst getName] near $name"
        }
    }
}
result macro_halos [expr {[llength $zones] > 0 && [llength $intruders] == 0}] \
    [format "%d cells in halos of %.2f um (pin side) and %.2f um %s" [llength $intruders] \
        $floorplan_halo_pin_side $floorplan_halo_other [join [lrange $intruders 0 4] {, }]]

# -------------------------------------------------------------------- pins ---

proc pin_side {bterm die} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}

set misplaced {}
set counted   0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        pix_in_*  { set want west }
        pix_out_* { set want east }
        default   { set want south }
    }
    set sides [pin_side $bterm $die]
    if {$sides ne $want} {
        lappend misplaced "$name on '$sides' not $want"
    }
    incr counted
}
result pin_sides [expr {$counted > 0 && [llength $misplaced] == 0}] \
    "$counted signal pins, misplaced: [join [lrange $misplaced 0 9] {, }]"

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set offset    [um [expr {$clock_x - ([$die xMin] + [$die xMax]) / 2}]]
result clock_pin [expr {abs($offset) <= $clock_pin_window}] \
    [format "clk %.2f um from the middle of the south edge" $offset]

# ------------------------------------------------------------------ layers ---

# Signals on M1 to M7 in the settings, at the pins and in any wiring
set tech      [$db getTech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set problems  {}
if {$route_max_layer ne $target_top_layer} {
    lappend problems "route_max_layer is $route_max_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set wired   0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend problems "net [$net getName] on [$layer getName]"
            break
        }
    }
}
result signal_layers [expr {[llength $problems] == 0}] \
    "top signal layer $target_top_layer, $wired wired nets [join [lrange $problems 0 4] {, }]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_layers [expr {"M8" in $supply_layers && "M9" in $supply_layers}] \
    "supply straps on [join $supply_layers { }]"

# Every point of each M2 rail lies within an M5 pitch, plus the halo at a
# macro's pin edge, of a via up from M2. A rail fed only from its ends
# carried the worst static drop of run 16.
set reach_limit [expr {$pdn_m5_pitch + $floorplan_halo_pin_side}]
set rail_count  0
set far_rails   {}
set worst_reach 0.0
foreach net_name {VDD VSS} {
    set rails {}
    set vias  {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "M2"} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail y x0 x1
        incr rail_count
        set xs {}
        if {[dict exists $vias $y]} {
            foreach x [dict get $vias $y] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend xs $x
                }
            }
        }
        if {[llength $xs] == 0} {
            set reach [um [expr {$x1 - $x0}]]
        } else {
            set xs [lsort -integer $xs]
            set reach [um [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]]
            foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
                set reach [expr {max($reach, [um [expr {($right - $left) / 2}]])}]
            }
        }
        set worst_reach [expr {max($worst_reach, $reach)}]
        if {$reach > $reach_limit} {
            lappend far_rails [format "%s at y %.3f (%.2f um)" $net_name [um $y] $reach]
        }
    }
}
result rail_vias [expr {$rail_count > 0 && [llength $far_rails] == 0}] \
    [format "%d rails, farthest point %.2f um from a via to M5, limit %.2f %s" $rail_count \
        $worst_reach $reach_limit [join [lrange $far_rails 0 4] {, }]]

# -------------------------------------------------------------------- scan ---

# Hold buffers lie on the chains once the layout is repaired
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

# Input of a cell that inverts one signal: an inverter, or a NAND2 or NOR2
# with both inputs on one net, as spare gates are wired
proc inverter_inputs {inst} {
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
        return [list [$inst findITerm A]]
    }
    if {[regexp {^(NAND2|NOR2)x} $master]} {
        set a [$inst findITerm A]
        set b [$inst findITerm B]
        if {[$a getNet] ne "NULL" && [$a getNet] eq [$b getNet]} {
            return [list $a $b]
        }
    }
    return {}
}

proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Loads of a net, followed through buffers and inverters up to the next
# scan inputs
proc net_loads {net} {
    global scan_inputs
    set loads {}
    set queue [list $net]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $scan_inputs [pin_key $iterm]]} {
                lappend loads [list scan [dict get $scan_inputs [pin_key $iterm]]]
            } elseif {[is_buffer [[$inst getMaster] getName]] || [llength [inverter_inputs $inst]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

# Port or instance that drives a pin, back through buffers, inverters and
# clock gates, with the number of inversions on the way
proc source_of {iterm {through_gates 1}} {
    set inversions 0
    for {set step 0} {$step < 100} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none {} $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none {} $inversions]
        }
        set master [[$driver getMaster] getName]
        set inputs [inverter_inputs $driver]
        if {[is_buffer $master]} {
            set iterm [$driver findITerm A]
        } elseif {[llength $inputs]} {
            set iterm [lindex $inputs 0]
            incr inversions
        } elseif {$through_gates && [string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } else {
            return [list inst $driver $inversions]
        }
    }
    return [list none {} $inversions]
}

proc from_scan_enable {iterm inverted} {
    lassign [source_of $iterm 0] kind source inversions
    return [expr {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == $inverted}]
}

# A plain flip-flop is a register when its clock pin is on a net that no tie
# cell drives, as a spare's is
proc clocked {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]}]
}

# Scan multiplexer of gates ahead of a plain flip-flop: D straight from an
# OAI22 with scan_en on one OR pair and ~scan_en on the other, whose second
# pin takes the scan input through an inverter. D is then the scan input in
# shift, so QN inverts it as an SDFH does.
proc scan_mux {inst} {
    set mux [dict create gate {} select {} select_n {} data {} scan_gate {}]
    set gate [driver_of [[$inst findITerm D] getNet]]
    if {$gate eq "" || ![string match OAI22* [[$gate getMaster] getName]]} {
        return $mux
    }
    dict set mux gate $gate
    set shift_pair ""
    foreach {select data shift} {A1 A2 {B1 B2} A2 A1 {B1 B2} B1 B2 {A1 A2} B2 B1 {A1 A2}} {
        if {[from_scan_enable [$gate findITerm $select] 0]} {
            dict set mux select [$gate findITerm $select]
            dict set mux data   [$gate findITerm $data]
            set shift_pair $shift
            break
        }
    }
    foreach {select_n scan} [list {*}$shift_pair {*}[lreverse $shift_pair]] {
        if {[from_scan_enable [$gate findITerm $select_n] 1]} {
            dict set mux select_n [$gate findITerm $select_n]
            set inverter [driver_of [[$gate findITerm $scan] getNet]]
            if {$inverter ne "" && [llength [inverter_inputs $inverter]]} {
                dict set mux scan_gate $inverter
            }
            break
        }
    }
    return $mux
}

# Scan registers by clock domain, and the pins where each takes its scan input
set scan_flops  {}
set scan_inputs {}
set muxes       {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_inputs [pin_key [$inst findITerm SI]] $inst
    } elseif {[string match DFF* $master] && [clocked $inst]} {
        set mux [scan_mux $inst]
        dict set muxes $inst $mux
        set inverter [dict get $mux scan_gate]
        if {$inverter ne ""} {
            foreach iterm [inverter_inputs $inverter] {
                dict set scan_inputs [pin_key $iterm] $inst
            }
        }
    } else {
        continue
    }
    dict set scan_flops $inst [lindex [source_of [$inst findITerm CLK]] 1]
}

set chain_problems {}
dict for {inst mux} $muxes {
    set inverter [dict get $mux scan_gate]
    if {$inverter eq ""} {
        lappend chain_problems "[$inst getName] has no scan multiplexer on scan_en"
        continue
    }
    puts [format "INFO %s %s on %s, scan multiplexer %s, scan input inverted by %s" \
        [$inst getName] [[$inst getMaster] getName] [dict get $scan_flops $inst] \
        [[dict get $mux gate] getName] [$inverter getName]]
}

# Synchronizer first stages
# A first stage of the reset synchronizers takes a reset pin through
# buffers and inverters, and one that takes another domain's flop so is a
# first stage too. The synchronizers with a clear have a gate ahead of D,
# so their first stages are found by the register name of the wrappers.
set first_stage {}
set named_stages 0
dict for {inst domain} $scan_flops {
    if {[regexp {(^|\.)first_stage(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]} {
        dict set first_stage $inst 1
        incr named_stages
        continue
    }
    if {[dict exists $muxes $inst]} {
        set data [dict get $muxes $inst data]
        if {$data eq ""} {
            continue
        }
        lassign [source_of $data 0] kind source
    } else {
        lassign [source_of [$inst findITerm D] 0] kind source
    }
    if {($kind eq "port" && $source in {rst_n presetn}) ||
        ($kind eq "inst" && [dict exists $scan_flops $source] &&
         [dict get $scan_flops $source] ne $domain)} {
        dict set first_stage $inst 1
    }
}
if {$named_stages == 0} {
    lappend chain_problems "no synchronizer first stage found by name"
}

# Data pins that a flop's output reaches through at most two gates
proc fed_pins {inst} {
    global muxes
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q]
    }
    set pins  {}
    set nets  [list [$output getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach load [net_loads $net] {
                lassign $load kind iterm
                if {$kind ne "pin"} {
                    continue
                }
                set load_inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set pins $load_inst 1
                }
                dict for {flop mux} $muxes {
                    if {[dict get $mux data] eq $iterm} {
                        dict set pins $flop 1
                    }
                }
                foreach pin [$load_inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next_nets [$pin getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $pins
}

set lengths   {}
set visited   {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$chain\] missing"
        continue
    }
    set net     [$in_term getNet]
    set domains {}
    set length  0
    set order   {}
    set last    ""
    set ended   0
    while {$length <= [dict size $scan_flops]} {
        set next {}
        foreach load [net_loads $net] {
            lassign $load kind object
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {$kind eq "scan" && $object ni $next} {
                lappend next $object
            }
        }
        if {[llength $next] > 1} {
            lappend chain_problems "chain $chain forks after [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]"
            break
        }
        if {$next eq ""} {
            break
        }
        set next [lindex $next 0]
        if {[dict exists $visited $next]} {
            lappend chain_problems "chain $chain reaches [$next getName] twice"
            break
        }
        dict set visited $next $chain
        lappend domains [dict get $scan_flops $next]
        incr length
        set last $next
        lappend order $next
        set output [$next findITerm QN]
        if {$output eq "NULL"} {
            set output [$next findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain stops at the open output of [$next getName]"
            break
        }
    }
    set domains [lsort -unique $domains]
    set want [expr {$chain in $scan_apb_chains ? "pclk" : "clk"}]
    if {!$ended} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length == 0} {
        lappend chain_problems "chain $chain is empty"
    } elseif {$domains ne $want} {
        lappend chain_problems "chain $chain clocked by '$domains', not $want"
    }
    if {$last ne "" && [dict exists $first_stage $last]} {
        lappend chain_problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[dict exists $first_stage $flop] && ![dict exists [fed_pins $flop] $next]} {
            lappend chain_problems "chain $chain puts [$next getName] after synchronizer stage [$flop getName]"
        }
    }
    dict lappend lengths $want $length
    puts "INFO chain $chain $want $length flops"
}
set missing [expr {[dict size $scan_flops] - [dict size $visited]}]
if {$missing} {
    lappend chain_problems "$missing scan flops in no chain"
}
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 2} {
        lappend chain_problems "$domain chains differ by $spread flops"
    }
}
if {$scan_chains != $target_chains} {
    lappend chain_problems "scan_chains setting is $scan_chains"
}
set plain ""
if {[dict size $muxes]} {
    set plain ", [dict size $muxes] of them plain flip-flops behind a gate multiplexer"
}
foreach problem $chain_problems {
    puts "INFO scan problem: $problem"
}
puts "INFO [dict size $first_stage] synchronizer first stages, $named_stages of them by name"
result scan_chains [expr {[llength $chain_problems] == 0}] \
    "$target_chains chains over [dict size $scan_flops] scan flops$plain [join [lrange $chain_problems 0 5] {, }]"

# Every scan flop and clock gate takes its test enable from scan_en, and
# every scan multiplexer scan_en and its complement
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
        if {![from_scan_enable [$inst findITerm SE] 0]} {
            lappend loose [$inst getName]
        }
    }
}
dict for {inst mux} $muxes {
    if {[dict get $mux select] eq "" || [dict get $mux select_n] eq ""} {
        lappend loose [$inst getName]
    }
}
result scan_enable [expr {[llength $loose] == 0}] \
    "[llength $loose] scan flops, clock gates or scan multiplexers without scan_en [join [lrange $loose 0 4] {, }]"

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
