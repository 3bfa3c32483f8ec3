# =============================================================================
# compare_views.tcl  Timing models against the netlist and its SPEF
# =============================================================================

set script     [file normalize [info script]]
set root_dir   [file normalize [file join [file dirname $script] ..]]
set corner     $::env(COMPARE_CORNER)
set model_path [file normalize $::env(COMPARE_MODEL)]
set output     [expr {[info exists ::env(COMPARE_OUTPUT)] ? $::env(COMPARE_OUTPUT) : "pix_out_valid"}]
set input      [expr {[info exists ::env(COMPARE_INPUT)] ? $::env(COMPARE_INPUT) : "pix_in_valid"}]
set tolerance  [expr {[info exists ::env(COMPARE_TOLERANCE_PS)] ? $::env(COMPARE_TOLERANCE_PS) : 2.0}]
set side       [dict get {slow max fast min} $corner]
set check      [dict get {slow setup fast hold} $corner]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Arrival at an output and the launching clock, by output edge
proc output_figures {port side} {
    set figures {}
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            dict set figures output_$rf [ps [$end data_arrival_time]]
            dict set figures output_clock [get_name [get_property $end startpoint_clock]]
        }
    }
    return $figures
}

# Setup or hold constraint of an input and its capture clock, by input edge.
# The clock uncertainty is 0, so the slack leaves the data delay, the capture
# latency and the library check against the input's own arrival.
proc input_figures {port check} {
    set figures {}
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from [get_ports $port] \
                      -path_delay [dict get {setup max hold min} $check]]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set clock [get_property $end endpoint_clock]
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set slack [ps [$end slack]]
            if {$check eq "setup"} {
                set constraint [expr {[get_property $clock period] - $slack - $start}]
            } else {
                set constraint [expr {$start - $slack}]
            }
            dict set figures input_$rf $constraint
            dict set figures input_clock [get_name $clock]
        }
    }
    return $figures
}

# ------------------------------------------------------------ model alone ---

# A wrapper instance of the model, with clocks propagated so that OpenSTA
# applies the arcs as they stand. With an ideal clock it takes the model's
# clock tree delay off them.
if {[info exists ::env(COMPARE_ROLE)] && $::env(COMPARE_ROLE) eq "model"} {
    foreach port [list $input $output] {
        if {![regexp {^\w+$} $port]} {
            error "$port: only scalar ports can be wired to the wrapper"
        }
    }
    set clocks $::env(COMPARE_CLOCKS)
    set work_dir $::env(COMPARE_WORK)
    file mkdir $work_dir

    read_liberty $model_path
    set wrapper_path $work_dir/wrapper_[file rootname [file tail $model_path]].v
    set wrapper [open $wrapper_path w]
    set ports [concat [dict keys $clocks] $input $output]
    puts $wrapper "module wrapper ([join $ports {, }]);"
    foreach port [dict keys $clocks] {
        puts $wrapper "  input $port;"
    }
    puts $wrapper "  input $input;"
    puts $wrapper "  output $output;"
    set connections {}
    foreach port $ports {
        lappend connections ".$port\($port\)"
    }
    puts $wrapper "  blois_mre u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_path
    link_design wrapper

    dict for {clock period} $clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_load $::env(COMPARE_LOAD) [get_ports $output]
    set_input_delay 0 -clock $::env(COMPARE_INPUT_CLOCK) [get_ports $input]
    set_output_delay 0 -clock $::env(COMPARE_OUTPUT_CLOCK) [get_ports $output]

    dict for {key value} [dict merge [output_figures $output $side] [input_figures $input $check]] {
        puts "figure $key $value"
    }
    exit
}

# ------------------------------------------------------------- flat timing ---

set view_dir [file normalize $::env(VIEW_DIR)]
set netlist  [expr {[info exists ::env(COMPARE_NETLIST)] ? $::env(COMPARE_NETLIST) : "$view_dir/blois_mre.v"}]
set suffix   [dict get {slow ss fast ff} $corner]
set spef     [expr {[info exists ::env(COMPARE_SPEF)] ? $::env(COMPARE_SPEF) : "$view_dir/blois_mre_$suffix.spef"}]

source $root_dir/flow/blois_mre/config.tcl
source $root_dir/flow/lib/platform.tcl
# The kit's Liberty has timing groups on output ports (STA-1212), which the
# platform's own sessions silence too
suppress_msg 1212
set tag [dict get [list slow $corner_tag fast $hold_corner_tag] $corner]
foreach lib [concat [liberty_files $platform_dir $::env(BUILD_DIR)/lib $tag $vt_tags] \
                    [macro_liberty_files $platform_dir]] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

set ::clock_tree_built 1
set ::sdc_for_views 1
read_sdc $root_dir/constraints/${design}_func.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# The two clocks share no period, and every query would warn of it
suppress_msg 1010

set flat [dict merge [output_figures $output $side] [input_figures $input $check]]
set clocks {}
foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [get_property $clock period]
}

# ------------------------------------------------------------------- model ---

set figures {}
foreach key {output_clock input_clock} {
    if {![dict exists $flat $key]} {
        dict set flat $key none
    }
}
set ::env(COMPARE_ROLE)         model
set ::env(COMPARE_CLOCKS)       $clocks
set ::env(COMPARE_LOAD)         [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $output] max]]
set ::env(COMPARE_OUTPUT_CLOCK) [dict get $flat output_clock]
set ::env(COMPARE_INPUT_CLOCK)  [dict get $flat input_clock]
if {![info exists ::env(COMPARE_WORK)]} {
    set ::env(COMPARE_WORK) [file dirname $view_dir]/compare
}
set status [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} text]
foreach line [split $text \n] {
    if {[regexp {^figure (\S+) (\S+)$} $line -> key value]} {
        dict set figures $key $value
    }
}
if {$status} {
    puts "Model session failed:\n$text"
}

# ------------------------------------------------------------------- table ---

set quantity [dict get {slow {late clock-to-output} fast {early clock-to-output}} $corner]
set rows [list [list output $output $quantity] [list input $input "$check constraint"]]
set model_name [file tail $model_path]
set failures 0
puts ""
puts "Model $model_path at [string toupper $suffix] against $netlist with $spef"
puts "Tolerance $tolerance ps, clock uncertainty left out"
puts ""
puts [format "%-18s %-14s %-22s %-5s %10s %10s %9s  %s" \
          model port quantity edge "flat ps" "model ps" "diff ps" result]
foreach row $rows {
    lassign $row kind port name
    foreach rf {rise fall} {
        set key ${kind}_$rf
        if {![dict exists $flat $key] || ![dict exists $figures $key]} {
            puts [format "%-18s %-14s %-22s %-5s %10s %10s %9s  %s" \
                      $model_name $port $name $rf \
                      [expr {[dict exists $flat $key] ? [format %.2f [dict get $flat $key]] : "missing"}] \
                      [expr {[dict exists $figures $key] ? [format %.2f [dict get $figures $key]] : "missing"}] \
                      "" MISSING]
            incr failures
            continue
        }
        set difference [expr {[dict get $figures $key] - [dict get $flat $key]}]
        set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {$result ne "PASS"} {
            incr failures
        }
        puts [format "%-18s %-14s %-22s %-5s %10.2f %10.2f %9.2f  %s" \
                  $model_name $port $name $rf [dict get $flat $key] [dict get $figures $key] \
                  $difference $result]
    }
}
puts ""
if {$failures} {
    puts "FAIL compare_views $model_name: $failures of 4 figures outside $tolerance ps or missing"
    exit 1
}
puts "PASS compare_views $model_name: 4 figures within $tolerance ps"
