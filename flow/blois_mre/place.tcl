# =============================================================================
# place.tcl  Blois-MRE placement, scan stitching and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

read_db $build_dir/2_floorplan.odb
stage_read_sdc

set block [ord::get_db_block]

# Platform bars, no RVT, and LVT only outside the SLVT plan
set_dont_use $place_dont_use
set_dont_use $place_lvt_only
set_dont_use $place_slvt_cells

# Synthesis buffers go, so that repair buffers from placed wires instead
remove_buffers

# ---------------------------------------------------- divider region ---

# Flat synthesis keeps unit names on registers only, so each gate joins the
# unit of the first register whose fan-in cone reaches it
if {[llength $place_region_units] > 0} {
    source $root_dir/scripts/units.tcl
    unit_owners $block owner
    set region [odb::dbRegion_create $block $place_region_name]
    $region setRegionType INCLUSIVE
    lassign $place_region_box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $place_region_name]
    set region_area 0.0
    set region_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists owner($name)] || $owner($name) ni $place_region_units} {
            continue
        }
        $group addInst $inst
        set master [$inst getMaster]
        set region_area [expr {$region_area + [ord::dbu_to_microns [$master getWidth]] * \
                                              [ord::dbu_to_microns [$master getHeight]]}]
        incr region_cells
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "Region %s: %d cells, %.1f um2 in %.1f um2 (%.1f%%)" $place_region_name \
        $region_cells $region_area $box_area [expr {100.0 * $region_area / $box_area}]]
}

# ------------------------------------------------------- global placement ---

global_placement -timing_driven -density $place_density

# -------------------------------------------------------------- scan chains ---

scan_stitch_chains $block \
    [dict create pclk $scan_apb_chains clk $scan_core_chains] \
    {rst_n presetn} test_mode

# ------------------------------------------------------------ spare gates ---

spares_insert $block

# ---------------------------------------------------------------- repair ---

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
stage_slvt_repair $place_slvt_endpoints $place_setup_margin

# ------------------------------------------------------ detailed placement ---

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report place
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
