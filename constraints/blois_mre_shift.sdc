# =============================================================================
# blois_mre_shift.sdc  Blois-MRE scan shift mode constraints
# =============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------ clocks ---

# Functional core period of the speed grade, which bounds the crossings
set core_period $::env(CORE_PERIOD_PS)

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------- mode ---

# Test mode takes the raw reset pins in place of the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop shifts its scan input and every clock gate passes
# the clock
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------- derates ---

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -------------------------------------------------------- drive and load ---

# Timing views for the chip leave the driver to the chip's own analysis,
# since a driver here would count into every arc of the view
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 10 [all_outputs]
set_load 20 [get_ports {pix_out_* apb_* irq}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------ core clock ports ---

set core [at_mean_arrival clk]

# Scan chains 1 to 15 hold core registers
set core_scan_in  {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 5000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# Pixel input, west edge
set pixel_in_inputs  [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_eos pix_in_eof}]
set pixel_in_outputs [get_ports pix_in_ready]
set_input_delay  {*}$core -max 470 $pixel_in_inputs
set_input_delay  {*}$core -min 0   $pixel_in_inputs
set_output_delay {*}$core -max 470 $pixel_in_outputs
set_output_delay {*}$core -min 0   $pixel_in_outputs

# Pixel output, east edge
set pixel_out_inputs  [get_ports pix_out_ready]
set pixel_out_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol pix_out_eos pix_out_eof}]
set_input_delay  {*}$core -max 530 $pixel_out_inputs
set_input_delay  {*}$core -min 0   $pixel_out_inputs
set_output_delay {*}$core -max 530 $pixel_out_outputs
set_output_delay {*}$core -min 0   $pixel_out_outputs

# ------------------------------------------------------- APB clock ports ---

set apb [at_mean_arrival pclk]

# Scan chain 0 holds APB registers
set apb_scan_in  [get_ports {scan_in[0]}]
set apb_scan_out [get_ports {scan_out[0]}]
set_input_delay  {*}$apb -max 5000 $apb_scan_in
set_input_delay  {*}$apb -min 0    $apb_scan_in
set_output_delay {*}$apb -max 5000 $apb_scan_out
set_output_delay {*}$apb -min 0    $apb_scan_out

# APB slave and interrupt, south edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------ crossings and resets ---

# The functional paths between clk and pclk stay timed in this mode, since
# the scan flip-flops' D arcs do not depend on SE. They cross through the
# same synchronizers and held data as in functional mode, so only their
# delay is bounded, to the functional core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In test mode the reset pins bypass their synchronizers and reach the
# synchronous resets of the control flip-flops, whose D inputs are not
# captured while scan_en is high. Their delay is bounded to the functional
# core period as in functional mode, and hold from the pins is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold from an asynchronous reset has no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]
