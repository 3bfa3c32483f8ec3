# =============================================================================
# blois_mre_func.sdc  Blois-MRE functional mode constraints
# =============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------ clocks ---

# Core period of the speed grade: 1000 at 1.0 GHz, 1176 at 850 MHz. One
# layout is built at the faster grade and signed off at both.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------- mode ---

# The flow sets flow_test_pins_free so that its hold repair also covers the
# scan shift paths, which these two constants would cut
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
    # The reset bypass is off outside test
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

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

# Scan chains 1 to 15 hold core registers, with half the core period
set core_scan_in  {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {$core_period / 2.0}]
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_input_delay  {*}$core -min 0            $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0            $core_scan_out

# ------------------------------------------------------- APB clock ports ---

set apb [at_mean_arrival pclk]

# APB slave and interrupt, south edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Scan chain 0 holds APB registers
set apb_scan_in  [get_ports {scan_in[0]}]
set apb_scan_out [get_ports {scan_out[0]}]
set_input_delay  {*}$apb -max 5000 $apb_scan_in
set_input_delay  {*}$apb -min 0    $apb_scan_in
set_output_delay {*}$apb -max 5000 $apb_scan_out
set_output_delay {*}$apb -min 0    $apb_scan_out

# ------------------------------------------------ crossings and resets ---

# Every crossing between clk and pclk passes a two-stage synchronizer or
# carries data that its sender holds until the receiver has taken it on a
# synchronized toggle (hold registers, readback address and data). Only its
# delay is bounded, to one core period, so that the data arrives before the
# toggle leaves the synchronizer, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# With test_mode at 0 the reset pins reach only the first stages of their
# synchronizers, so their delay is bounded to one core period and hold is
# not checked. In the flow, where test_mode is left free, the bound also
# covers the bypass to the control flip-flops.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold from an asynchronous reset has no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]
