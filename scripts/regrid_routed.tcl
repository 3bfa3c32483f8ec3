# =============================================================================
# regrid_routed.tcl  Power grid rebuilt on a routed database
# =============================================================================

# Run in OpenROAD from the project root with REGRID_DB and REGRID_OUT set,
# and THREADS and CORE_PERIOD_PS as for the flow. Outside the build and CI:
# the grid is drawn without regard to the signal wiring, so the result serves
# the static drop analysis only and is not a layout.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $root_dir/flow/blois_mre
source $flow_dir/config.tcl

foreach variable {REGRID_DB REGRID_OUT} {
    if {![info exists ::env($variable)]} {
        puts "regrid_routed: $variable is not set"
        exit 1
    }
}

read_db $::env(REGRID_DB)

# Old grid out, the flow's grid in
pdngen -ripup
source $flow_dir/pdn.tcl

write_db $::env(REGRID_OUT)
