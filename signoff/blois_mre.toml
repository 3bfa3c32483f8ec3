# ============================================================================
# blois_mre.toml  Sign-off of the block at 850 MHz
# ============================================================================

include = ["signoff/blois_mre.limits.toml", "signoff/blois_mre_common.toml"]

[vars]
core_period_ps = "1176"

# ----------------------------------------------------------------------------
# Goals of release 1.3 at 850 MHz
# ----------------------------------------------------------------------------

# Power on the bench workload at TT, as release 1.2 set it
[[goal]]
figure = "power_mw"
max    = 55.0

# The area budget of releases 1.0 and 1.1, for which the outline was sized
[[goal]]
figure = "cell_area_um2"
max    = 7822.87

# Worst setup slack no worse than release 1.1's, +8.8 ps at SS in
# functional mode
[[goal]]
figure = "setup_slack_ns"
min    = 0.0088
