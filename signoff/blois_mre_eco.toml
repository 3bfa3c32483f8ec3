# ============================================================================
# blois_mre_eco.toml  Sign-off configuration of release 1.1
# ============================================================================

include = "signoff/blois_mre.limits.toml"
patience = 4

# RTL and bench: the patched copies that make eco_src writes
design = "eco/design.json"

# Layout: the metal-only change on the release 1.0 database
[files]
synth = "build/blois_mre_eco/1_synth.v"
odb   = "build/blois_mre_eco/8_metal_eco.odb"
gds   = "build/blois_mre_eco/8_metal_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/blois_mre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/blois_mre_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets outside the locked entries
# ----------------------------------------------------------------------------

# Scan ports in functional mode: at least half the core period. Chain 0 on
# pclk has 5 ns in the SDC, half its own period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

# Scan ports in shift mode: half the 10 ns shift period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name      = "pix_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "pix_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pix_out_data[14]", "pix_out_data[15]", "pix_out_data[30]", "pix_out_data[31]"]
reason = "bits 15:14 and 31:30 of an output beat are zero by the pixel format (specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["pix_in_data[14]", "pix_in_data[15]", "pix_in_data[30]", "pix_in_data[31]"]
reason = "bits 15:14 and 31:30 of an input beat are ignored by the pixel format (specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every access is word aligned, so the two low byte-address bits are not decoded (interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15 (interface, section 2)"

# ----------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Resets in functional mode. In shift mode test_mode passes the raw pins
# round the synchronizers, but the crossing check does not search that mode,
# so the bypass has no entry: one with modes = ["shift"] matches nothing and
# fails.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync_core.first_stage"]
modes  = ["func"]
reason = "core reset, asynchronous pin, taken by a two-stage synchronizer on clk (specification, section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_rst_sync_apb.first_stage"]
modes  = ["func"]
reason = "APB reset, asynchronous pin, taken by a two-stage synchronizer on pclk (specification, section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync_apb.second_stage", "u_rst_sync_core.second_stage"]
modes  = ["func"]
reason = "each domain's synchronized reset passes a two-stage synchronizer without clear into the other domain, where it clears the toggles and their edge copies (specification, section 6.2)"

# Toggle handshakes between the domains
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.event_toggle", "u_apb_regs.readback_acknowledge", "u_apb_regs.readback_request",
          "u_apb_regs.update_acknowledge", "u_apb_regs.update_request"]
reason = "one-bit toggles, each taken by a two-stage synchronizer in the receiving domain (specification, section 7)"

# Data held stable until the synchronized toggle has been taken
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_enable", "u_apb_regs.hold_phase", "u_apb_regs.hold_thr_green", "u_apb_regs.hold_thr_carrier"]
to     = ["cfg_enable", "cfg_phase", "cfg_thr_green", "cfg_thr_carrier"]
reason = "configuration hold registers, unchanged while an update is pending, loaded on clk once the synchronized update request differs from the acknowledge and the core is between frames with an empty pipeline (specification, sections 5 and 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.readback_index", "u_apb_regs.readback_map", "u_apb_regs.readback_half"]
to     = ["map_rb_addr", "u_apb_regs.readback_map_core", "u_apb_regs.readback_half_core"]
reason = "readback address, unchanged while a readback is pending, taken on clk once the synchronized readback request differs from the acknowledge and no earlier read is running (specification, section 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.readback_data"]
to     = ["apb_prdata"]
reason = "readback data, loaded on clk with the acknowledge toggle and unchanged until the next request, taken on pclk once the synchronized acknowledge equals the request (specification, section 7)"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The change is made in metal on the signed-off 1.0 database: every cell,
# fill cell and tap keeps its master and place, and the supply straps on M8
# and M9 stay as they were. The two spare flip-flops that hold the new
# registers move from their group's tie-low cell onto a pclk leaf of the
# tree, so they are the tree's only new sinks.
[frozen]
start  = "build/blois_mre/7_eco.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_0_3_dffhqnx1", "spare_0_4_dffhqnx1"]
reason = "spare flip-flops of the change, clocked from a pclk leaf net in place of their tie-low cell (interface, section 2, STATUS and IRQ_EN bit 4)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and timing models of release 1.1, written by make eco_views and
# copied by make eco_views_commit. Release 1.0's stay under views/.
[[rebuilt]]
committed = "views/1.1/blois_mre.lef"
built     = "build/blois_mre_eco/views/blois_mre.lef"

[[rebuilt]]
committed = "views/1.1/blois_mre_*.lib"
built     = "build/blois_mre_eco/views/blois_mre_*.lib"
