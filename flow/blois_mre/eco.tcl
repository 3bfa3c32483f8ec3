# =============================================================================
# eco.tcl  Blois-MRE timing repair round on the final database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
stage_read_sdc
set_propagated_clock [all_clocks]

set_dont_use $place_dont_use
set_dont_use $place_lvt_only
unset_dont_use $cts_hold_cells

# Extracted parasitics for each corner, as sign-off reads them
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
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin

# Only new and resized cells may move, so every other cell is locked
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

# Nets on new, resized or moved cells get new guides. The detailed router,
# given only those nets, stopped on pins of untouched nets that it could no
# longer reach, so every signal net loses its wires and is routed afresh on
# the guides, which keeps the routing of the other nets close to the old one.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        incr touched
    }
}
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "ECO: $touched cells new, resized or moved; $rerouted nets rerouted"

# -------------------------------------------------------------- reroute ---

detailed_route \
    -output_drc           $report_dir/eco_drc.rpt \
    -droute_end_iter      64

filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
stage_report eco
write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
