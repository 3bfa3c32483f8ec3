# =============================================================================
# place.tcl  Blois-MRE placement, scan stitching and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

read_db $build_dir/2_floorplan.odb
stage_read_sdc

set block [ord::get_db_block]

# Platform bars, no RVT, and flops, gates and latches in LVT only
set_dont_use $place_dont_use
set_dont_use $place_lvt_only

# Synthesis buffers go, so that repair buffers from placed wires instead
remove_buffers

# ------------------------------------------------------- global placement ---

global_placement -timing_driven -density $place_density

# -------------------------------------------------------------- scan chains ---

scan_stitch_chains $block \
    [dict create pclk $scan_apb_chains clk $scan_core_chains] \
    {rst_n presetn}

# ------------------------------------------------------------ spare gates ---

spares_insert $block

# ---------------------------------------------------------------- repair ---

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

# ------------------------------------------------------ detailed placement ---

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report place
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
