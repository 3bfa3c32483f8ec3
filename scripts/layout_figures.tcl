# ============================================================================
# layout_figures.tcl  Cell count, Vt shares and utilization of a layout
# ============================================================================

# Reads a database and gives the placed cells (no taps, fill or SRAMs) by
# kind and by Vt, the cell and SRAM area and the core utilization. The SLVT
# share is held to the specification's 28% of the cells, the placed cells to
# the count of releases 1.0 and 1.1, and every spare group must be whole.
#
#   FIGURES_DB=...odb [FIGURES_SLVT_LIMIT_PCT=28] [FIGURES_CELL_LIMIT=55877] \
#     openroad -exit scripts/layout_figures.tcl
#
# Exit status 1 when a figure is over its limit, a spare group is short or
# the database has no placed cells.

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
set cell_limit $place_cell_limit
if {[info exists ::env(FIGURES_CELL_LIMIT)]} {
    set cell_limit $::env(FIGURES_CELL_LIMIT)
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

# Spare groups: a tie cell and one of each spare cell
set spare_groups 0
set spare_short 0
for {set row 0} {$row < $place_spare_rows} {incr row} {
    for {set column 0} {$column < $place_spare_columns} {incr column} {
        set prefix [format "spare_%d_%d" $row $column]
        set present [expr {[$block findInst ${prefix}_tie] ne "NULL"}]
        foreach cell $place_spare_cells {
            set name ${prefix}_[string tolower [lindex [split $cell _] 0]]
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] getName] eq $cell} {
                incr present
            }
        }
        if {$present == [llength $place_spare_cells] + 1} {
            incr spare_groups
        } else {
            incr spare_short
        }
    }
}

set status 0
set slvt_pct [expr {100.0 * [dict get $vt_counts SL] / $cells}]
if {$slvt_pct > $limit_pct} {
    puts [format "FAIL slvt_share %.2f%% of the cells, over the limit of %s%%" $slvt_pct $limit_pct]
    set status 1
} else {
    puts [format "PASS slvt_share %.2f%% of the cells, limit %s%%" $slvt_pct $limit_pct]
}
if {$cells > $cell_limit} {
    puts "FAIL cell_count $cells placed cells, over the limit of $cell_limit"
    set status 1
} else {
    puts "PASS cell_count $cells placed cells, limit $cell_limit"
}
set spare_expected [expr {$place_spare_rows * $place_spare_columns}]
if {$spare_groups != $spare_expected} {
    puts "FAIL spare_groups $spare_groups of $spare_expected whole, $spare_short short"
    set status 1
} else {
    puts "PASS spare_groups $spare_groups of $spare_expected whole"
}
exit $status
