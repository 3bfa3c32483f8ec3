# ============================================================================
# blois_mre_common.toml  Sign-off entries shared by both speed grades
# ============================================================================

design  = "design.json"
patience = 4

[files]
synth = "build/blois_mre/1_synth.v"
odb   = "build/blois_mre/7_eco.odb"
gds   = "build/blois_mre/7_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The core period of the speed grade, in ps, reaches both SDCs, which derive
# the clock, the crossing bounds and the scan port budgets from it
[[mode]]
name = "func"
sdc  = ["constraints/blois_mre_func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/blois_mre_shift.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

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
# Committed views
# ----------------------------------------------------------------------------

# The abstract and timing models that chip integration reads, written by
# make views and copied by make views_commit
[[rebuilt]]
committed = "views/blois_mre.lef"
built     = "build/blois_mre/views/blois_mre.lef"

[[rebuilt]]
committed = "views/blois_mre_*.lib"
built     = "build/blois_mre/views/blois_mre_*.lib"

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

# Scan ports in functional mode: half the period of their clock, so chains
# 1 to 15 follow the core period and chain 0 has 5 ns of pclk
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50]
output_pct = [0.0, 50]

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
from   = ["prst_sync", "rst_sync"]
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
