# ============================================================================
# path_classes.tcl  Failing setup endpoints by path class
# ============================================================================

# Times the functional constraints at one corner, at the core period that
# CORE_PERIOD_PS gives, and sorts every endpoint with negative setup slack
# into a class by its start and end points. The first rule that matches
# takes the endpoint. For each class the worst path gives the logic levels,
# the cell and wire delay, the share of SLVT cells and the clock skew between
# launch and capture (capture arrival less launch arrival, late edges), which
# is zero with the ideal clocks of a placed database.
#
#   CLASS_DB=...odb CLASS_SPEF=...spef|estimate CLASS_CORNER=SS \
#     [CLASS_OUTPUT=file.txt] [CLASS_ENDPOINTS=file.tsv] \
#     openroad -exit scripts/path_classes.tcl
#
# Exit status 1 when the database, the parasitics or a path cannot be read.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source $root_dir/flow/blois_mre/config.tcl
source $root_dir/flow/lib/platform.tcl

foreach name {CLASS_DB CLASS_SPEF CLASS_CORNER CORE_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup $name is not set"
        exit 1
    }
}
set corner $::env(CLASS_CORNER)
set lib_copies [file normalize $root_dir/build/$design/lib]
if {[info exists ::env(CLASS_LIB_DIR)]} {
    set lib_copies $::env(CLASS_LIB_DIR)
}

# ------------------------------------------------------------------ design ---

foreach lef [lef_files $platform_dir $vt_tags] {
    read_lef $lef
}
foreach lib [concat [liberty_files $platform_dir $lib_copies $corner $vt_tags] \
                    [macro_liberty_files $platform_dir]] {
    read_liberty $lib
}
read_db $::env(CLASS_DB)

if {$::env(CLASS_SPEF) eq "estimate"} {
    # Placed database: ideal clocks and placement estimates
    read_sdc $root_dir/constraints/${design}_func.sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates, ideal clocks"
} else {
    # Built tree: the port delays count from the mean arrival at the port
    # registers, as in the sign-off
    set ::clock_tree_built 1
    read_sdc $root_dir/constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(CLASS_SPEF)
    set parasitics "$::env(CLASS_SPEF), propagated clocks"
}

# ----------------------------------------------------------------- classes ---

# Each rule: class name, pattern on the start point, pattern on the end
# point. Names are instance names, or port names for ports.
# Flat synthesis names some registers after the top-level net that they
# drive: rf_wr_data and rf_wr_index hold divider state, div_* the regression
# outputs to the dividers and ctr_* those to the row delay.
set divider {(u_div[0-3]\.|rf_wr_(data|index))}
set rf_read {(u_coef_rf\.|rf_rd_index)}
set rules [list \
    clock_gate_enable  {.*}              {^ICG} \
    sram_pins          {^SRAM}           {.*} \
    sram_pins          {.*}              {^SRAM} \
    port_paths         {^PORT}           {.*} \
    port_paths         {.*}              {^PORT} \
    divider_recurrence "^REG $divider"   "^REG $divider" \
    divider_operand    {.*}              "^REG $divider" \
    rf_write           "^REG $divider"   {^REG u_coef_rf\.} \
    rf_read_lanes      "^REG $rf_read"   {^REG (u_lane[01]\.|gain_|offset_)} \
    rf_read_tile       "^REG $rf_read"   {^REG u_tile_acc\.} \
    rf_read_other      "^REG $rf_read"   {.*} \
    linebuf_wdata      {.*}              {^REG u_linebuf\.u_lb[0-5]\.wdata} \
    regress_first      {.*}              {^REG u_regress\.[a-z_]+1[\[$]} \
    window_sums        {.*}              {^REG u_regress\.(sum|cross|square)_[a-z_]+2[\[$]} \
    regress_operands   {.*}              {^REG (u_regress\.|div_|ctr_)} \
    lanes              {.*}              {^REG (u_lane[01]\.|lane_sample)} \
    tile_accumulator   {.*}              {^REG u_tile_acc\.} \
]

# Kind and name of a path point: PORT, SRAM, ICG or REG and the instance
proc point_label {pin} {
    if {[get_property $pin is_port]} {
        return "PORT [get_full_name $pin]"
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match fakeram* $master]} {
        return "SRAM $name"
    }
    if {[string match ICG* $master]} {
        return "ICG $name"
    }
    return "REG $name"
}

proc classify {start end} {
    global rules
    foreach {class start_pattern end_pattern} $rules {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            return $class
        }
    }
    # by the end point's unit
    if {[regexp {^\S+ (u_[a-z_0-9]+)\.} $end -> unit]} {
        return "other_[string range $unit 2 end]"
    }
    return other_top
}

# Clock arrival at the clock pin of a register or SRAM, late rising edge
proc clock_arrival {label} {
    lassign $label kind name
    if {$kind eq "PORT"} {
        return 0.0
    }
    foreach pin_name {CLK clk} {
        set pin [get_pins -quiet $name/$pin_name]
        if {[llength $pin]} {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                return $arrival
            }
        }
    }
    return 0.0
}

# ------------------------------------------------------------------- paths ---

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]

array set count {}
array set worst {}
set rows {}
foreach path $paths {
    set points [get_property $path points]
    if {[llength $points] < 2} {
        puts "FAIL path with [llength $points] points"
        exit 1
    }
    set start_label [point_label [get_property [lindex $points 0] pin]]
    set end_label [point_label [get_property [lindex $points end] pin]]
    set class [classify $start_label $end_label]
    set slack [get_property $path slack]
    lappend rows [list $class $slack $start_label $end_label]
    if {![info exists count($class)]} {
        set count($class) 0
    }
    incr count($class)
    if {[info exists worst($class)] && [lindex $worst($class) 0] <= $slack} {
        continue
    }

    # worst path of the class: levels, cell and wire delay, Vt
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    set slvt 0
    set previous_inst ""
    set previous_arrival [get_property [lindex $points 0] arrival]
    set first_arrival $previous_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst ""
        if {![get_property $pin is_port]} {
            set inst [get_full_name [get_cells -of_objects $pin]]
        }
        set step [expr {$arrival - $previous_arrival}]
        if {$inst ne "" && $inst eq $previous_inst} {
            set cell_delay [expr {$cell_delay + $step}]
            incr levels
            if {[string match *_SL [get_property [get_cells $inst] ref_name]]} {
                incr slvt
            }
        } elseif {$previous_inst ne "" || $step != 0.0} {
            set wire_delay [expr {$wire_delay + $step}]
        }
        set previous_inst $inst
        set previous_arrival $arrival
    }
    # the launch arc (clock to output) is a cell delay but no logic level
    if {[lindex $start_label 0] ne "PORT"} {
        incr levels -1
    }
    set worst($class) [list $slack $levels $cell_delay $wire_delay $slvt 0.0 $start_label $end_label]
}

# Pin arrivals only once every path has been read: a query can start a new
# search, which frees the paths found before
foreach class [array names worst] {
    lassign $worst($class) slack levels cell wire slvt skew start_label end_label
    if {$::env(CLASS_SPEF) eq "estimate"} {
        set skew 0.0
    } else {
        set skew [expr {[clock_arrival $end_label] - [clock_arrival $start_label]}]
    }
    set worst($class) [list $slack $levels $cell $wire $slvt $skew $start_label $end_label]
}

# ------------------------------------------------------------------ report ---

set lines {}
lappend lines "corner $corner, core period $::env(CORE_PERIOD_PS) ps, $parasitics"
lappend lines "failing setup endpoints [llength $paths]"
lappend lines [format "%-20s %9s %9s %6s %9s %9s %6s %8s" class endpoints worst_ps levels cell_ps wire_ps slvt skew_ps]
set order {}
foreach class [array names worst] {
    lappend order [list $class [lindex $worst($class) 0]]
}
foreach entry [lsort -real -index 1 $order] {
    set class [lindex $entry 0]
    lassign $worst($class) slack levels cell wire slvt skew
    lappend lines [format "%-20s %9d %9.1f %6d %9.1f %9.1f %6d %8.1f" $class $count($class) \
        $slack $levels $cell $wire $slvt $skew]
}
lappend lines "worst path of each class"
foreach entry [lsort -real -index 1 $order] {
    set class [lindex $entry 0]
    lappend lines [format "  %-20s %s -> %s" $class [lindex $worst($class) 6] [lindex $worst($class) 7]]
}
foreach line $lines {
    puts $line
}
if {[info exists ::env(CLASS_OUTPUT)]} {
    set channel [open $::env(CLASS_OUTPUT) w]
    puts $channel "# Generated by scripts/path_classes.tcl from $::env(CLASS_DB)"
    puts $channel [join $lines \n]
    close $channel
}
if {[info exists ::env(CLASS_ENDPOINTS)]} {
    set channel [open $::env(CLASS_ENDPOINTS) w]
    puts $channel "# Generated by scripts/path_classes.tcl from $::env(CLASS_DB)"
    foreach row $rows {
        puts $channel [join [list [lindex $row 0] [format %.1f [lindex $row 1]] [lindex $row 2] [lindex $row 3]] \t]
    }
    close $channel
}
exit 0
