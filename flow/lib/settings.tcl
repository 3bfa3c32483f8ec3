# =============================================================================
# settings.tcl  Prints the flow settings that one stage reads
# =============================================================================

# Usage: tclsh settings.tcl CONFIG STAGE...
# Settings without a stage prefix belong to every stage.

set stage_prefixes {synth floorplan pdn scan place cts route final eco check}

lassign $argv config_file
set stages [lrange $argv 1 end]

namespace eval ::config [list source $config_file]

foreach name [lsort [info vars ::config::*]] {
    set short  [namespace tail $name]
    set prefix [lindex [split $short _] 0]
    if {$prefix in $stage_prefixes && $prefix ni $stages} {
        continue
    }
    puts "$short [set $name]"
}
