# =============================================================================
# route.tcl  Blois-MRE global and detailed routing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
stage_read_sdc
set_propagated_clock [all_clocks]

set_dont_use $place_dont_use
set_dont_use $place_lvt_only
set_dont_use $place_slvt_cells
# Hold repair may use the platform's delay cells, which the bar on *xp*
# cells would leave out: one gives the delay of several buffers
unset_dont_use $cts_hold_cells

# ---------------------------------------------------------- global route ---

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment

global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt

# Repair on global-route parasitics, then legalize and reroute what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
stage_report global_route

# ----------------------------------------------------------- detail route ---

detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

estimate_parasitics -global_routing
stage_report route
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
