# =============================================================================
# final.tcl  Blois-MRE extraction, final reports and netlist
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
stage_read_sdc
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, which stops any analysis of
# the grid: take the extraction rules' values
set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0

# -------------------------------------------------------------------- fill ---

# Each Vt needs its own fillers, since the implant layers differ
filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}

set block [ord::get_db_block]
stage_join_supplies

# The database and DEF are written before extraction, which drops the
# router's patches
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ------------------------------------------------------------- extraction ---

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# The platform has one set of rules. Each corner reads the file, since an
# extraction held by the session left the fast corner's hold off.
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# ---------------------------------------------------------------- reports ---

stage_report final
report_clock_skew > $report_dir/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------ save ---

write_verilog $build_dir/6_final.v
