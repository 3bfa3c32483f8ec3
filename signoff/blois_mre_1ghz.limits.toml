# Blois-MRE sign-off limits, 1.0 GHz speed grade: the specification's targets
# for the block blois_mre closed at a 1.000 ns core period
kind = "block"
kit = "asap7"
# ceiling: twice the planned 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 3

[timing]
# a crossing between clk and pclk, or from an asynchronous reset, is bounded by one core period
max_delay_ns = 1.0

# functional mode: core clock 1.0 GHz at SS 0.63 V 100 C (the faster speed
# grade of the macro), APB clock 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift mode: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# pixel input interface, west edge: the sensor front end is adjacent
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# pixel output interface, east edge: the demosaic block is farther away
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

# APB3 slave, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

# interrupt, from the APB registers
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

# every other port and mode: drive and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
# signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for the static drop
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 2.0

# sustained throughput: two pixels per cycle inside a stripe
[[goal]]
figure = "bench_px_per_kcycle"
min = 2000

# outline, fixed at RTL freeze: sized for 56% utilization, 1.4 times as wide
# as tall; the block is instanced twice, so it never grows
[[goal]]
figure = "die_area_um2"
max = 21208.6
