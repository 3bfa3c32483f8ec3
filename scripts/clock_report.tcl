# ============================================================================
# clock_report.tcl  Clock skew and insertion delay at one corner
# ============================================================================

# Reads a routed database and its extracted parasitics with one corner's
# Liberty alone, times the functional constraints with propagated clocks and
# gives, for each clock, the rising arrival at every register and SRAM clock
# pin: least, mean and greatest (the insertion delay) and their spread (the
# skew). The skew is judged against the 30 ps of the timing budget.
#
#   CLOCK_DB=...odb CLOCK_SPEF=...spef|estimate CLOCK_CORNER=SS|TT|FF \
#     [CLOCK_SKEW_LIMIT_PS=30] openroad -exit scripts/clock_report.tcl
#
# Exit status 1 when a clock's skew is over the limit or a pin has no arrival.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source $root_dir/flow/blois_mre/config.tcl
source $root_dir/flow/lib/platform.tcl

foreach name {CLOCK_DB CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
set limit_ps [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 30}]
set lib_copies [file normalize $root_dir/build/$design/lib]
if {[info exists ::env(CLOCK_LIB_DIR)]} {
    set lib_copies $::env(CLOCK_LIB_DIR)
}

foreach lef [lef_files $platform_dir $vt_tags] {
    read_lef $lef
}
foreach lib [concat [liberty_files $platform_dir $lib_copies $corner $vt_tags] \
                    [macro_liberty_files $platform_dir]] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $root_dir/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
# Before routing there is no SPEF: CLOCK_SPEF=estimate takes placement
# estimates with the platform's wire values
if {![info exists ::env(CLOCK_SPEF)] || $::env(CLOCK_SPEF) eq ""} {
    puts "FAIL setup CLOCK_SPEF is not set"
    exit 1
} elseif {$::env(CLOCK_SPEF) eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
} else {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
}

set status 0
puts [format "corner %s, skew limit %s ps" $corner $limit_ps]
puts [format "%-6s %6s %9s %9s %9s %9s  %s" clock pins least_ps mean_ps insert_ps skew_ps verdict]

foreach clock {clk pclk} {
    # Register clock pins, and the SRAM clock pins, which all_registers
    # leaves out since the SRAM views hold no flip-flop group
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set seen {}
    foreach pin $pins {
        dict set seen [get_full_name $pin] 1
    }
    foreach inst [get_cells -hierarchical *] {
        if {[string match fakeram* [get_property $inst ref_name]]} {
            set pin [get_pins -of_objects $inst -filter "name == clk"]
            if {[llength $pin] && [get_name [get_property $pin clocks]] eq $clock &&
                ![dict exists $seen [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        puts "FAIL $clock has no register clock pins"
        set status 1
        continue
    }
    set arrivals {}
    set missing 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            incr missing
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {$missing > 0 || [llength $arrivals] == 0} {
        puts "FAIL $clock: $missing clock pins have no arrival"
        set status 1
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set least [lindex $arrivals 0 0]
    set most  [lindex $arrivals end 0]
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {$most - $least}]
    set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set status 1
    }
    puts [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $arrivals] \
        $least $mean $most $skew $verdict]
    foreach entry [lrange $arrivals 0 2] {
        puts [format "    earliest %8.1f %s" {*}$entry]
    }
    foreach entry [lrange $arrivals end-2 end] {
        puts [format "    latest   %8.1f %s" {*}$entry]
    }
}
exit $status
