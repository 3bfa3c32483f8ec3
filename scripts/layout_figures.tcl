# ============================================================================
# layout_figures.tcl  Cell count, Vt shares and utilization of a layout
# ============================================================================

# Reads a database and gives the placed cells (no taps, fill or SRAMs) by
# kind and by Vt, the cell and SRAM area and the core utilization. The SLVT
# share is held to the specification's 28% of the cells.
#
#   FIGURES_DB=...odb [FIGURES_SLVT_LIMIT_PCT=28] openroad -exit scripts/layout_figures.tcl
#
# Exit status 1 when the SLVT share is over the limit or the database has no
# placed cells.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source $root_dir/flow/blois_mre/config.tcl
source $root_dir/flow/lib/platform.tcl
source $root_dir/flow/lib/stage.tcl

if {![info exists ::env(FIGURES_DB)] || ![file exists $::env(FIGURES_DB)]} {
    puts "FAIL setup FIGURES_DB is not set or missing"
    exit 1
}
set limit_pct $place_slvt_limit_pct
if {[info exists ::env(FIGURES_SLVT_LIMIT_PCT)]} {
    set limit_pct $::env(FIGURES_SLVT_LIMIT_PCT)
}

foreach lef [lef_files $platform_dir $vt_tags] {
    read_lef $lef
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]

lassign [stage_cell_counts] cells kinds vt_counts
if {$cells == 0} {
    puts "FAIL cells the database has no placed cells"
    exit 1
}

# Areas; fill and decap cells are not counted as used
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * \
                    [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "cells              %8d" $cells]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "cells_%-12s %8d" $kind [dict get $kinds $kind]]
}
foreach vt {L SL R} {
    set count [dict get $vt_counts $vt]
    puts [format "vt_%-4s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts [format "core_area_um2      %10.1f" $core_area]
puts [format "cell_area_um2      %10.1f" $cell_area]
puts [format "macro_area_um2     %10.1f" $macro_area]
puts [format "utilization_pct    %10.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set slvt_pct [expr {100.0 * [dict get $vt_counts SL] / $cells}]
if {$slvt_pct > $limit_pct} {
    puts [format "FAIL slvt_share %.2f%% of the cells, over the limit of %s%%" $slvt_pct $limit_pct]
    exit 1
}
puts [format "PASS slvt_share %.2f%% of the cells, limit %s%%" $slvt_pct $limit_pct]
exit 0
