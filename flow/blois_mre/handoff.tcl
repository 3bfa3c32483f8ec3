# =============================================================================
# handoff.tcl  Blois-MRE hand-off views for one corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/7_eco.odb
read_spef $build_dir/7_eco.spef
set ::clock_tree_built 1
# No driving cell in the views: the chip's analysis gives its own
set ::sdc_for_views 1
stage_read_sdc
set_propagated_clock [all_clocks]

write_timing_model $view_dir/${design}_[dict get {slow ss fast ff} $corner].lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_sdc -no_timestamp $view_dir/$design.sdc
    file copy -force $build_dir/7_eco.spef $view_dir/$design.spef
    file copy -force $build_dir/7_eco.gds  $view_dir/$design.gds
}
