# =============================================================================
# pdn.tcl  Blois-MRE power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- core grid ---

# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_m5_pitch \
    -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch \
    -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_width -pitch $pdn_m7_pitch \
    -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing 1.6 -pitch $pdn_m8_pitch \
    -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing 1.6 -pitch $pdn_m9_pitch \
    -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally and pdngen builds no via stack from M5 to
# M8, so sparse M7 straps carry the mesh down to M6. Default via arrays break
# the cut spacing on V6 and V8, so those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------- SRAM grid ---

# M5 straps over each SRAM join its M4 supply pins to the core M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64} \
    -orient {R0 MY} -halo [list $floorplan_halo_pin_side $pdn_macro_halo_y \
                                $floorplan_halo_pin_side $pdn_macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $pdn_macro_m5_width -spacing 0.072 \
    -pitch $pdn_macro_m5_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every rail must reach the supply pins
suppress_message PSM 38
suppress_message PSM 39
check_power_grid -net VDD
check_power_grid -net VSS
