# =============================================================================
# config.tcl  Blois-MRE flow settings by stage
# =============================================================================

# ------------------------------------------------------------------ design ---

set design         blois_mre
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set threads        $::env(THREADS)

# Core period in ps, which the SDCs read too. The build is closed at the
# 1.0 GHz grade, and a script run outside make takes that period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    set ::env(CORE_PERIOD_PS) 1000
}
set core_period_ps $::env(CORE_PERIOD_PS)

# Liberty at the slow corner, LVT first, so flops and ties come from LVT
set vt_tags        {L SL}
set corner_tag     SS
set hold_corner_tag FF

# --------------------------------------------------------------- synthesis ---

set synth_period_ps     $core_period_ps
set synth_abc_driver    BUFx2_ASAP7_75t_L
set synth_abc_load_ff   3.898
set synth_tie_high      {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low       {TIELOx1_ASAP7_75t_L L}
set synth_buffer        {BUFx2_ASAP7_75t_L A Y}

# Platform bars plus DFFHQx4, which has no scan twin. Synthesis maps to LVT,
# and SLVT comes only by the plan below.
set synth_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set synth_vt_tags       {L}

# --------------------------------------------------------------- floorplan ---

# Die 1.4 times as wide as tall, from the cell area measured after the
# clock tree and hold repair of the first full pass at DEPTH 12 (run 7):
# 7,933.4 um2 of cells with taps and spares and 3,571.4 um2 of SRAMs,
# 11,504.8 / 0.56 = 20,544 um2 of core. With 1.08 um margins, 447 rows and
# 3,145 sites give a die of 171.99 x 122.85 um (W/H 1.4000, 21,129 um2) and
# a core of 169.83 x 120.69 um. This is the outline for RTL freeze.
set floorplan_core_width     169.83
set floorplan_core_height    120.69

# Die edge to core, a whole number of rows and sites
set floorplan_core_margin    1.08

set floorplan_site           asap7sc7p5t
set floorplan_tap_cell       TAPCELL_ASAP7_75t_L
set floorplan_tap_distance   25

# Line-buffer SRAMs: three facing pairs along the north edge
set floorplan_linebuf_order    {u_lb0 u_lb1 u_lb2 u_lb3 u_lb4 u_lb5}
set floorplan_linebuf_channel  18.036

# Map SRAMs: one facing pair on the south edge, centred at 3/4 of the width
set floorplan_map_order        {u_map0 u_map1}
set floorplan_map_channel      18.036
set floorplan_map_centre       0.75

# Halos in um. The pin edge needs room for the M4 escape and a via to M3 or
# M5 at every 0.144 um pin; the other edges only keep cells off the macro.
set floorplan_halo_pin_side    1.08
set floorplan_halo_other       0.54

# Pins: horizontal edges on M5, vertical edges on M4
set floorplan_pin_layer_ns     M5
set floorplan_pin_layer_ew     M4

# -------------------------------------------------------------- power grid ---

set pdn_rail_width       0.018
set pdn_m5_width         0.12
set pdn_m5_pitch         5.4
set pdn_m6_width         0.288
set pdn_m6_pitch         5.4
set pdn_m7_width         0.544
set pdn_m7_pitch         21.6
set pdn_m8_width         1.6
set pdn_m8_pitch         21.6
set pdn_m9_width         1.6
set pdn_m9_pitch         21.6
set pdn_macro_m5_width   0.12
set pdn_macro_m5_pitch   2.16

# Extraction rules' values: the platform gives M8 and M9 no resistance
set pdn_m8_resistance    8.4e-3
set pdn_m9_resistance    8.9e-3

# The core grid keeps this far from an SRAM's north and south edges, less
# than the row cut, so that its M5 straps reach the rail of the last row
# with a full via stack. At the row cut of 0.54 um a strap ended 3 nm short
# of the VDD rail under the line buffers, and that rail was fed only from
# the channels between them (run 17).
set pdn_macro_halo_y     0.27

# ------------------------------------------------------------------- scan ---

set scan_chains          16
# The APB domain has about 130 flops, one chain, the core the other fifteen
set scan_apb_chains      {0}
set scan_core_chains     {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# Scan enable tree: a buffer for each group of nearby loads, then buffers
# for groups of those, up to the port. scan_en is static in each mode.
set scan_enable_leaf_master   BUFx4_ASAP7_75t_L
set scan_enable_leaf_loads    24
set scan_enable_branch_master BUFx6f_ASAP7_75t_L
set scan_enable_branch_loads  12

# ---------------------------------------------------------------- placement ---

set place_density        0.62
set place_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set place_lvt_only       {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_SL DLL*_SL}
set place_setup_margin   0

# SLVT plan: every stage sizes in LVT. After that, only the cells in the
# fan-in of these endpoints may take SLVT, at placement and in the repair
# round. The LVT-only placement of the new divider met every class, and the
# round takes what the tree and the wires cost the classes closest to zero
# there (run 15).
set place_slvt_cells     {*_ASAP7_75t_SL}
set place_slvt_endpoints {}
set eco_slvt_endpoints   {u_regress.dq1*/D u_regress.*multiplicand*/D u_lane*.alias_value*/D lane_sample*/D
                          u_linebuf.u_lb*.wdata*/D incoming_flag*/D}
set place_slvt_limit_pct 28
# Placed cells without taps, fill and SRAMs, as in releases 1.0 and 1.1
set place_cell_limit     55877

# Dividers and register file: one inclusive region in the east half, from
# the top of the map SRAMs (43.1 um) to the regression band, west to the
# middle of the first map SRAM. Their 1,500 um2 of cells fill it to about
# the block's utilization (specification, section 10.3).
set place_region_name    divider_region
set place_region_units   {}
set place_region_box     {114.48 46.98 170.91 80.19}

# Spare gates: 8 x 6 groups over the core, each a tie-low cell and one of
# each cell below, about 0.8% of the cells
set place_spare_columns  8
set place_spare_rows     6
set place_spare_tie_cell TIELOx1_ASAP7_75t_L
set place_spare_cells    {INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                          AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}

# ---------------------------------------------------------------- clock tree ---

set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Sinks a leaf. With the builder's 20 the merged RTL of release 1.3 put the
# row delay's gated branch five levels below its gate and the balancing
# target at 405.3 ps at SS, 56 ps after release 1.2's; with 30 the target
# came 36 ps earlier and the tree stage 152 um2 smaller (run 15).
set cts_sink_cluster_size 30
set cts_root_buffer      BUFx12_ASAP7_75t_L

# The builder's dummy loads even out the leaf loads before the balancing
set cts_dummy_loads      1
# Hold repair margins before routing, at FF over the 8 ps of the SDC. On the
# routed release 1.1 build, endpoints estimated within 25 ps of the margin
# lost at most 9.9 ps from the tree stage's view to the routed one, and
# 8.8 ps at the 0.1% quantile; 3.2 ps of margin would have left none below
# zero (run 14). The repair round catches the rest on extracted parasitics.
set cts_hold_margin      8
set cts_hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SRAM clock gates: each beside its pin, which loads 25 fF, fed from the
# ungated net that brings the pin nearest the balancing target, of the
# nearest candidates whose loads lead the target by the given range. The
# gate takes 60 to 65 ps from CLK to the pin at SS.
set cts_sram_gate        ICGx4_ASAP7_75t_L
set cts_sram_trials      8
set cts_sram_lead_min_ps 70
set cts_sram_lead_max_ps 160

# SRAM clock pins aim this much ahead of the registers' target. Behind
# their gates the routed pins came 20 to 30 ps before the tree stage's
# estimate, against 23 ps for the registers on average, so an aim of 12 ps
# left them the earliest sinks, 21 ps before the registers' mean (run 14).
set cts_sram_early_ps    0

# Scan order after the tree: a change of leaf costs as much wire as this,
# and each ps by which the next leaf is later as much again
set cts_scan_leaf_change_um  4.0
set cts_scan_late_um_per_ps  2.0

# Balancing by measured arrival: the target is the arrival that this share
# of register pins reaches. Delays are those measured at SS on this block,
# and are measured again after each round.
set cts_balance_quantile 0.995
set cts_balance_step_ps  15
set cts_balance_overshoot_ps 8
set cts_balance_rounds   2
set cts_balance_delays   {BUFx2_ASAP7_75t_L 25 HB1xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 46
                          HB3xp67_ASAP7_75t_L 62 HB4xp67_ASAP7_75t_L 80}

# Trimming by the size of the buffers that drive sinks, with the sink slew
# at SS kept within the sign-off limit at TT
set cts_trim_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_trim_gates       {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set cts_trim_slew_ps     65
set cts_trim_passes      2

# Repair round: clk leaves outside this window round the median leaf at SS
# are sized again on the extracted parasitics
set eco_clock_window_ps  24
set eco_clock_passes     2

# ------------------------------------------------------------------ routing ---

set route_min_layer      M2
set route_max_layer      M7
set route_clock_min      M4
set route_adjustment     0.25
set route_hold_margin    8
