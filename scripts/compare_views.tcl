# =============================================================================
# compare_views.tcl  Timing models against the netlist and its SPEF
# =============================================================================

set script     [file normalize [info script]]
set root_dir   [file normalize [file join [file dirname $script] ..]]
set corner     $::env(COMPARE_CORNER)
set model_path [file normalize $::env(COMPARE_MODEL)]
set tolerance  [expr {[info exists ::env(COMPARE_TOLERANCE_PS)] ? $::env(COMPARE_TOLERANCE_PS) : 2.0}]
set side       [dict get {slow max fast min} $corner]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Keep the extreme value of a figure
proc keep {name key value side} {
    upvar 1 $name figures
    if {[dict exists $figures {*}$key]} {
        set value [tcl::mathfunc::$side $value [dict get $figures {*}$key]]
    }
    dict set figures {*}$key $value
}

# Earliest or latest arrival at an output, by launching clock and output edge
proc output_figures {port side} {
    set figures {}
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side \
                         -group_path_count 100 -endpoint_path_count 100] {
            set clock [get_property $end startpoint_clock]
            if {$clock eq ""} {
                continue
            }
            keep figures [list $port output [get_name $clock] $rf] [ps [$end data_arrival_time]] $side
        }
    }
    return $figures
}

# ------------------------------------------------------------ model alone ---

# The model behind a wrapper with the netlist's ports, every input timed from
# both clocks and every output against both. Clocks are propagated so that
# OpenSTA applies the arcs as they stand. With an ideal clock it takes the
# model's clock tree delay off them.
if {[info exists ::env(COMPARE_ROLE)] && $::env(COMPARE_ROLE) eq "model"} {
    read_liberty $model_path
    read_verilog $::env(COMPARE_WRAPPER)
    link_design wrapper
    source $::env(COMPARE_SETUP)

    set clocks [all_clocks]
    set clock_ports {}
    foreach clock $clocks {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch ne $capture} {
                set_false_path -from $launch -to $capture
            }
        }
    }
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set outputs [get_ports -filter "direction == output"]
    foreach clock $clocks {
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay $outputs
    }

    # With the input at 0, the slack leaves the model's check against the
    # capture edge
    foreach port $inputs {
        set name [get_full_name $port]
        foreach check {setup hold} {
            foreach rf {rise fall} {
                foreach end [find_timing_paths -${rf}_from $port \
                                 -path_delay [dict get {setup max hold min} $check] \
                                 -group_path_count 100 -endpoint_path_count 1] {
                    set clock [$end target_clk]
                    if {$clock eq "NULL" || ![$end is_check]} {
                        continue
                    }
                    set slack [ps [$end slack]]
                    set value [expr {$check eq "setup" ? [get_property $clock period] - $slack : -$slack}]
                    puts "figure $name $check [get_name $clock] $rf $value"
                }
            }
        }
    }
    foreach port $outputs {
        dict for {name kinds} [output_figures [get_full_name $port] $side] {
            dict for {kind clocks} $kinds {
                dict for {clock edges} $clocks {
                    dict for {rf value} $edges {
                        puts "figure $name $kind $clock $rf $value"
                    }
                }
            }
        }
    }
    exit
}

# ------------------------------------------------------------ model file ---

# Pins and arcs as the file states them, so that an arc that OpenSTA does not
# apply shows as missing
set model_pins {}
set model_arcs {}
set unparsed {}
set file [open $model_path r]
set pin ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set model_pins $pin ""
    } elseif {[regexp {^\s*direction : (\w+)} $line -> direction] && $pin ne ""} {
        dict set model_pins $pin $direction
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        lappend model_arcs [list $pin "" ""]
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
        lset model_arcs end 1 $related
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
        lset model_arcs end 2 $type
    }
}
close $file

set compared {}
set clock_tree_arcs 0
foreach arc $model_arcs {
    lassign $arc pin related type
    switch $type {
        setup_rising - hold_rising {
            dict set compared [list $pin [string range $type 0 end-7] $related] 1
        }
        rising_edge {
            dict set compared [list $pin output $related] 1
        }
        min_clock_tree_path - max_clock_tree_path {
            incr clock_tree_arcs
        }
        default {
            lappend unparsed "$pin: timing group of type '$type' related to '$related'"
        }
    }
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

# Setup or hold constraint of an input edge against each capture clock: data
# delay from the pin less the capture latency plus the library check
# (setup), or the reverse (hold), the largest over endpoints
proc input_figures {port} {
    set figures {}
    foreach check {setup hold} {
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from [get_ports $port] \
                          -path_delay [dict get {setup max hold min} $check] \
                          -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set clock [$end target_clk]
                if {$clock eq "NULL" || (![$end is_check] && ![$end is_path_delay])} {
                    continue
                }
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set delay [expr {[ps [$end data_arrival_time]] - $start}]
                set latency [ps [$end target_clk_delay]]
                set value [expr {($check eq "setup" ? $delay - $latency : $latency - $delay) + [ps [$end margin]]}]
                keep figures [list $port $check [get_name $clock] $rf] $value max
            }
        }
    }
    return $figures
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set netlist_ports {}
set flat {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    dict set netlist_ports $name $direction
    if {$direction eq "output"} {
        set flat [dict merge $flat [output_figures $name $side]]
    } elseif {$name ni $clock_ports} {
        set flat [dict merge $flat [input_figures $name]]
    }
}

# An input that no path reaches from its SDC arrival gets an unclocked one at
# 0, as the model assumes for every input. The SDC's own command refuses a
# port that has a delay already, which is then left as it is.
set unclocked {}
dict for {name direction} $netlist_ports {
    if {$direction ne "input" || $name in $clock_ports || [dict exists $flat $name]} {
        continue
    }
    if {[catch {set_input_delay 0 [get_ports $name]} message]} {
        if {![string match "*already has an input delay*" $message]} {
            error $message
        }
        continue
    }
    lappend unclocked $name
}
foreach name $unclocked {
    set flat [dict merge $flat [input_figures $name]]
}

# ------------------------------------------------------------------- model ---

# Wrapper with the netlist's port declarations around the model
set work_dir [expr {[info exists ::env(COMPARE_WORK)] ? $::env(COMPARE_WORK) : "[file dirname $view_dir]/compare"}]
file mkdir $work_dir
set base [file rootname [file tail $model_path]]
set file [open $netlist r]
set declarations {}
set names {}
set connections {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
        lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|reg|assign|endmodule)\y} $line]} {
        break
    }
}
close $file
set wrapper_path $work_dir/wrapper_$base.v
set file [open $wrapper_path w]
puts $file "module wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# Clocks and the SDC's loads
set setup_path $work_dir/setup_$base.tcl
set file [open $setup_path w]
foreach clock [all_clocks] {
    puts $file "create_clock -name [get_name $clock] -period [get_property $clock period]\
                [list [get_full_name [lindex [get_property $clock sources] 0]]]"
}
puts $file "set_propagated_clock \[all_clocks\]"
dict for {name direction} $netlist_ports {
    if {$direction eq "output"} {
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
        puts $file "set_load $load \[get_ports [list $name]\]"
    }
}
close $file

set ::env(COMPARE_ROLE)    model
set ::env(COMPARE_WRAPPER) $wrapper_path
set ::env(COMPARE_SETUP)   $setup_path
set model {}
set status [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} text]
foreach line [split $text \n] {
    if {[regexp {^figure (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name kind clock rf value]} {
        dict set model $name $kind $clock $rf $value
    }
}
if {$status} {
    lappend unparsed "model session failed: [lindex [split $text \n] end]"
}

# ------------------------------------------------------------------- table ---

set quantity [dict create setup setup hold hold output clock-to-output]
set rows {}
set failures 0
set missing 0

# Ports of the netlist and pins of the model
dict for {name direction} $netlist_ports {
    if {![dict exists $model_pins $name]} {
        lappend unparsed "$name: port of the netlist missing from the model"
    } elseif {[dict get $model_pins $name] ne $direction} {
        lappend unparsed "$name: $direction in the netlist, [dict get $model_pins $name] in the model"
    }
}
dict for {name direction} $model_pins {
    if {![dict exists $netlist_ports $name] && $name ni {VDD VSS}} {
        lappend unparsed "$name: pin of the model missing from the netlist"
    }
}

# Every figure of either side, and every edge of each arc in the file
set keys {}
foreach figures [list $flat $model] {
    dict for {name kinds} $figures {
        dict for {kind clocks} $kinds {
            dict for {clock edges} $clocks {
                lappend keys [list $name $kind $clock]
            }
        }
    }
}
set keys [lsort -unique [concat $keys [dict keys $compared]]]

foreach key $keys {
    lassign $key name kind clock
    foreach rf {rise fall} {
        set flat_value  [expr {[dict exists $flat $name $kind $clock $rf] ? [dict get $flat $name $kind $clock $rf] : ""}]
        set model_value [expr {[dict exists $model $name $kind $clock $rf] ? [dict get $model $name $kind $clock $rf] : ""}]
        if {$flat_value eq "" || $model_value eq "" || ![dict exists $compared $key]} {
            set difference ""
            set result MISSING
            incr missing
        } else {
            set difference [expr {$model_value - $flat_value}]
            set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
            if {$result eq "FAIL"} {
                incr failures
            }
        }
        lappend rows [list $name $clock [dict get $quantity $kind] $rf $flat_value $model_value $difference $result]
    }
}

proc print_row {model_name row} {
    lassign $row name clock quantity rf flat_value model_value difference result
    foreach var {flat_value model_value difference} {
        if {[set $var] eq ""} {
            set $var -
        } else {
            set $var [format %.2f [set $var]]
        }
    }
    puts [format "%-18s %-16s %-6s %-16s %-5s %10s %10s %9s  %s" \
              $model_name $name $clock $quantity $rf $flat_value $model_value $difference $result]
}

set model_name [file tail $model_path]
set header [format "%-18s %-16s %-6s %-16s %-5s %10s %10s %9s  %s" \
                model port clock figure edge "flat ps" "model ps" "diff ps" result]
puts ""
puts "Model $model_path at [string toupper $suffix] against $netlist with $spef"
puts "Tolerance $tolerance ps, clock uncertainty left out, clock-to-output at the [dict get {max latest min earliest} $side] arrival"
puts ""
puts $header
foreach row $rows {
    print_row $model_name $row
}

# Largest differences, then every row that failed
set ranked [lsort -real -decreasing -index end [lmap row $rows {
    set difference [lindex $row 6]
    list $row [expr {$difference eq "" ? 1e9 : abs($difference)}]
}]]
puts ""
puts "Largest differences of $model_name"
puts $header
set shown 0
foreach entry $ranked {
    lassign $entry row magnitude
    if {$shown < 10 || [lindex $row end] ne "PASS"} {
        print_row $model_name $row
    }
    incr shown
}

set figures [llength $rows]
set compared_ports [lsort -unique [lmap row $rows {lindex $row 0}]]
set ports [llength $compared_ports]
set silent {}
dict for {name direction} $netlist_ports {
    if {$name ni $compared_ports && $name ni $clock_ports} {
        lappend silent $name
    }
}
puts ""
puts "Ports compared $ports, clock ports [llength $clock_ports], without arcs on either side [llength $silent]:"
puts "  [join [lsort -dictionary $silent]]"
puts "Clock tree arcs of the model not compared: $clock_tree_arcs"
if {[llength $unclocked]} {
    puts "Inputs timed from an unclocked arrival: [lsort $unclocked]"
}
foreach line $unparsed {
    puts "ERROR $line"
}
puts ""
if {$failures || $missing || [llength $unparsed] || !$figures} {
    puts "FAIL compare_views $model_name: $failures of $figures figures outside $tolerance ps,\
          $missing missing, [llength $unparsed] errors"
    exit 1
}
puts "PASS compare_views $model_name: $figures figures of $ports ports within $tolerance ps"
