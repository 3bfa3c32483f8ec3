# ============================================================================
# blois_mre_1ghz.toml  Sign-off of the block at 1.0 GHz
# ============================================================================

include = ["signoff/blois_mre_1ghz.limits.toml", "signoff/blois_mre_common.toml"]

[vars]
core_period_ps = "1000"

# The workload run clocks the core at this grade's period
[power]
workload = "test=workload +period_ns=1.0"

# ----------------------------------------------------------------------------
# Goals of release 1.3 at 1.0 GHz
# ----------------------------------------------------------------------------

# Power on the bench workload at TT: release 1.0's 56.51 mW, the figure that
# the chip was first given
[[goal]]
figure = "power_mw"
max    = 56.5

# The area budget of releases 1.0 and 1.1, for which the outline was sized
[[goal]]
figure = "cell_area_um2"
max    = 7822.87
