# =============================================================================
# metal_eco.tcl  Release 1.1 change from spare gates, metal only
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow blois_mre setup.tcl]

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $build_dir/7_eco.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Connections made from here on are routed globally at the end
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment
global_route -start_incremental

# Nets of the 1.0 netlist that carry each function of the change, found by
# eco/cones.py from this database's netlist and the patched synthesis
source $eco_dir/cones.tcl

# Place, master and orientation of every cell, to show that none changed
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# ------------------------------------------------------------- registers ---

# A register of the netlist by its RTL name
proc find_register {name} {
    global block
    foreach inst [$block getInsts] {
        if {[regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""] eq $name} {
            return $inst
        }
    }
    error "metal_eco: no register $name"
}

set irq_register  [find_register irq]
set read_register [find_register {apb_prdata[4]}]

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
    lassign [centre [list $inst]] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

proc microns {value} {
    return [format "%.1f" [ord::dbu_to_microns $value]]
}

# The APB registers and the two changed ones
set apb_cells [list $irq_register $read_register]
foreach inst [$block getInsts] {
    if {[string match u_apb_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend apb_cells $inst
    }
}
set apb_centre [centre $apb_cells]
puts "ECO: APB registers [llength $apb_cells], centre [microns [lindex $apb_centre 0]] [microns [lindex $apb_centre 1]] um"

# ------------------------------------------------------------ 1.0 nets ---

# A candidate net of the wanted polarity (0: carries the function, 1: its
# complement), the one whose driver lies nearest the APB registers
proc old_net {function polarity} {
    global block eco_candidates apb_centre
    set best ""
    set best_distance 0
    foreach candidate $eco_candidates($function) {
        lassign $candidate name inverted
        if {$inverted != $polarity} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_eco: net $name of $function is not in the database"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set reach [distance $driver $apb_centre]
        if {$best eq "" || $reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best eq ""} {
        error "metal_eco: no net carries [expr {$polarity ? "the complement of " : ""}]$function"
    }
    puts "ECO: [expr {$polarity ? "~" : " "}]$function on [$best getName]"
    return $best
}

set apb_reset          [old_net apb_reset 0]
set apb_reset_n        [old_net apb_reset 1]
set core_reset         [old_net core_reset_apb 0]
set core_reset_n       [old_net core_reset_apb 1]
set write_bit          [old_net write_bit4 0]
set write_status       [old_net write_status 0]
set write_enable       [old_net write_irq_enable 0]
set status_word_n      [old_net status_word 1]
set enable_word_n      [old_net irq_enable_word 1]
set start_register_n   [old_net start_register 1]

set irq_next_old  [[$irq_register findITerm D] getNet]
set read_next_old [[$read_register findITerm D] getNet]
set scan_enable   [[$irq_register findITerm SE] getNet]

# ----------------------------------------------------------------- spares ---

# A spare is a dont_touch cell whose every input is on the net of a tie-low
# cell and whose output is open
proc spare_tie {inst} {
    set tie ""
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return ""
            }
            continue
        }
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
            return ""
        }
        set tie $net
    }
    return $tie
}

set spares {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [spare_tie $inst] ne ""} {
        lappend spares [list [distance $inst $apb_centre] $inst]
    }
}
set spares [lsort -integer -index 0 $spares]
puts "ECO: [llength $spares] spare cells found"

# Each function may take one of several cell types: an inverter is also a
# NAND2 or NOR2 with both inputs joined
set used {}
set spare_ties {}
proc take_spare {role patterns} {
    global spares used spare_ties
    foreach entry $spares {
        set inst [lindex $entry 1]
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                dict set used [$inst getName] $role
                set tie [spare_tie $inst]
                if {$tie ni $spare_ties} {
                    lappend spare_ties $tie
                }
                $inst setDoNotTouch 0
                $tie setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq $tie} {
                        $iterm disconnect
                    }
                }
                $tie setDoNotTouch 1
                lassign [$inst getLocation] x y
                puts "ECO: $role on [$inst getName] ($master) at [microns $x] [microns $y] um"
                return $inst
            }
        }
    }
    error "metal_eco: no free spare for $role ($patterns)"
}

set new_nets {}
proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
    return $net
}

proc join_pins {inst connections} {
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

set inverter_types {INVx* NAND2x* NOR2x*}
proc add_inverter {role input output} {
    global inverter_types
    set inst [take_spare $role $inverter_types]
    switch -glob -- [[$inst getMaster] getName] {
        INV*    { join_pins $inst [list A $input Y $output] }
        default { join_pins $inst [list A $input B $input Y $output] }
    }
    return $inst
}

# --------------------------------------------------------- chain 0 place ---

# Chain 0 shifts on pclk. The two registers go in ahead of its scan flop
# nearest the APB registers, whose scan input they take over. Hold buffers
# and delay cells lie on the chain between flops.
# The scan input reached from a net through buffers and delay cells, which
# may share the net with functional loads
proc next_scan_input {net} {
    set queue [list $net]
    for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set chain {}
set inst [next_scan_input [[$block findBTerm "scan_in\[0\]"] getNet]]
while {$inst ne "" && [llength $chain] < 100000} {
    lappend chain $inst
    set inst [next_scan_input [[$inst findITerm QN] getNet]]
}
if {[llength $chain] == 0} {
    error "metal_eco: chain 0 not found from scan_in\[0\]"
}
set chain_length [llength $chain]
set successor ""
foreach inst $chain {
    if {$successor eq "" || [distance $inst $apb_centre] < [distance $successor $apb_centre]} {
        set successor $inst
    }
}
set chain_input [[$successor findITerm SI] getNet]
set clock_leaf  [[$successor findITerm CLK] getNet]
puts "ECO: chain 0 has $chain_length scan flops; the new registers go ahead of [$successor getName] on [$clock_leaf getName]"

# --------------------------------------------------------------- the change ---

# Registers of the change: QN holds the complement of the register
set seen_register   [take_spare core_reset_seen DFFHQN*]
set enable_register [take_spare irq_enable_seen DFFHQN*]
set seen_n   [new_net eco_core_reset_seen_n]
set enable_n [new_net eco_irq_enable_seen_n]
join_pins $seen_register   [list CLK $clock_leaf QN $seen_n]
join_pins $enable_register [list CLK $clock_leaf QN $enable_n]

set scan_enable_n [new_net eco_scan_enable_n]
add_inverter scan_enable_n $scan_enable $scan_enable_n

# STATUS.CORE_RESET_SEEN: next = ~apb_reset & (core_reset | seen & ~(write_status & bit 4))
set seen_kept [new_net eco_core_reset_seen_kept]
join_pins [take_spare core_reset_seen_kept AOI22x*] \
    [list A1 $write_status A2 $write_bit B1 $seen_n B2 $seen_n Y $seen_kept]
set seen_next_n [new_net eco_core_reset_seen_next_n]
join_pins [take_spare core_reset_seen_next_n OAI22x*] \
    [list A1 $core_reset A2 $seen_kept B1 $apb_reset_n B2 $apb_reset_n Y $seen_next_n]

# IRQ_EN.CORE_RESET_SEEN: next = ~apb_reset & (write_enable ? bit 4 : enable)
set enable_kept [new_net eco_irq_enable_seen_kept]
join_pins [take_spare irq_enable_seen_kept NOR2x*] \
    [list A $write_enable B $enable_n Y $enable_kept]
set enable_mux_n [new_net eco_irq_enable_seen_mux_n]
join_pins [take_spare irq_enable_seen_mux_n AOI22x*] \
    [list A1 $write_enable A2 $write_bit B1 $enable_kept B2 $enable_kept Y $enable_mux_n]
set enable_mux [new_net eco_irq_enable_seen_mux]
add_inverter irq_enable_seen_mux $enable_mux_n $enable_mux
set enable_next_n [new_net eco_irq_enable_seen_next_n]
join_pins [take_spare irq_enable_seen_next_n NAND2x*] \
    [list A $apb_reset_n B $enable_mux Y $enable_next_n]

# Scan multiplexers: D = scan_en ? SI : next, so that each register inverts
# in the chain as the scan flops do
set seen_scan_n [new_net eco_core_reset_seen_scan_n]
add_inverter core_reset_seen_scan_n $chain_input $seen_scan_n
set seen_d [new_net eco_core_reset_seen_d]
join_pins [take_spare core_reset_seen_d OAI22x*] \
    [list A1 $scan_enable A2 $seen_next_n B1 $scan_enable_n B2 $seen_scan_n Y $seen_d]
join_pins $seen_register [list D $seen_d]

set enable_scan_n [new_net eco_irq_enable_seen_scan_n]
add_inverter irq_enable_seen_scan_n $seen_n $enable_scan_n
set enable_d [new_net eco_irq_enable_seen_d]
join_pins [take_spare irq_enable_seen_d OAI22x*] \
    [list A1 $scan_enable A2 $enable_next_n B1 $scan_enable_n B2 $enable_scan_n Y $enable_d]
join_pins $enable_register [list D $enable_d]

# The successor shifts from the enable register
join_pins $successor [list SI $enable_n]

# irq: next |= seen next & enable next & ~core_reset
set irq_term [new_net eco_irq_core_reset_seen]
join_pins [take_spare irq_core_reset_seen NOR2x*] \
    [list A $seen_next_n B $enable_next_n Y $irq_term]
set irq_next_n [new_net eco_irq_next_n]
join_pins [take_spare irq_next_n AOI22x*] \
    [list A1 $irq_term A2 $core_reset_n B1 $irq_next_old B2 $irq_next_old Y $irq_next_n]
set irq_next [new_net eco_irq_next]
add_inverter irq_next $irq_next_n $irq_next
join_pins $irq_register [list D $irq_next]

# PRDATA bit 4: next |= start & register space & (STATUS & seen | IRQ_EN & enable)
set read_term [new_net eco_read_core_reset_seen]
join_pins [take_spare read_core_reset_seen OAI22x*] \
    [list A1 $status_word_n A2 $seen_n B1 $enable_word_n B2 $enable_n Y $read_term]
set start_register [new_net eco_start_register]
add_inverter start_register $start_register_n $start_register
set read_next_n [new_net eco_read_next_n]
join_pins [take_spare read_next_n AOI22x*] \
    [list A1 $start_register A2 $read_term B1 $read_next_old B2 $read_next_old Y $read_next_n]
set read_next [new_net eco_read_next]
add_inverter read_next $read_next_n $read_next
join_pins $read_register [list D $read_next]

# Chain lengths for the scan flush, in the form the scan stage prints
puts "Scan: 2 spare flip-flops joined chain 0 ahead of [$successor getName]"
set chain_lengths {}
set lengths [open $report_dir/scan_lengths.txt w]
foreach line [split [read [open $build_dir/logs/3_place.log]] "\n"] {
    if {[regexp {^Scan: chain (\d+) has (\d+) flops$} $line -> index length]} {
        if {$index == 0} {
            if {$length != $chain_length} {
                error "metal_eco: chain 0 has $chain_length scan flops, the scan stage gave $length"
            }
            incr length 2
        }
        puts "Scan: chain $index has $length flops"
        puts $lengths "Scan: chain $index has $length flops"
        dict set chain_lengths $index $length
    }
}
close $lengths
if {[dict size $chain_lengths] != $scan_chains || [dict get $chain_lengths 0] != $chain_length + 2} {
    error "metal_eco: [dict size $chain_lengths] chain lengths read from the placement log, expected $scan_chains"
}

# Spares used, by group
set spare_table [open $report_dir/spares_used.txt w]
dict for {name role} $used {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $spare_table [format "%-34s %-22s %8s %8s  %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] $role]
}
close $spare_table

# The connections alone, for a quick look at the logic before routing
write_verilog $eco_dir/8_metal_eco_connected.v

# ---------------------------------------------------------------- reroute ---

# Nets whose pins changed, then every net with a pin within 10 um of a used
# spare or a changed register: with the changed nets alone the router found
# no access point on a neighbouring pin (DRT-1231, run 8). ECO_REROUTE=all
# routes every signal net afresh.
set changed_insts [list $irq_register $read_register $successor]
foreach name [dict keys $used] {
    lappend changed_insts [$block findInst $name]
}
set changed_nets {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach net [list $irq_next_old $read_next_old $chain_input] {
    dict set changed_nets [$net getName] 1
}
foreach net $spare_ties {
    dict set changed_nets [$net getName] 1
}

set reach [ord::microns_to_dbu 10.0]
set touched $changed_nets
foreach inst $changed_insts {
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
                dict set touched [$net getName] 1
            }
        }
    }
}

global_route -end_incremental

set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {$reroute_all || [dict exists $touched [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [dict size $used] spares used, [dict size $changed_nets] nets changed, $rerouted nets rerouted"

detailed_route \
    -output_drc           $report_dir/metal_eco_drc.rpt \
    -droute_end_iter      64

# -------------------------------------------------------------- frozen ---

# No cell may be added, removed, moved or resized
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        puts "ECO: cell $name changed"
        incr differences
    }
}
if {[llength [$block getInsts]] != [dict size $before] || $differences > 0} {
    error "metal_eco: $differences cells changed, [llength [$block getInsts]] cells against [dict size $before]"
}
puts "ECO: every cell kept its master and place"

# ------------------------------------------------------------------ save ---

write_db  $eco_dir/8_metal_eco.odb
write_def $eco_dir/8_metal_eco.def
write_verilog $eco_dir/8_metal_eco.v

set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/8_metal_eco.spef

set ::clock_tree_built 1
stage_read_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $eco_dir/8_metal_eco.spef
read_spef -corner fast $eco_dir/8_metal_eco.spef
stage_report metal_eco
report_checks -path_delay min -corner fast -through [get_nets [$enable_n getName]] > $report_dir/metal_eco_chain_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/metal_eco_electrical.txt
check_placement -verbose
