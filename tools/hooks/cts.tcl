# ============================================================================
# cts.tcl : laypnr clock tree options
# ============================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it. The
# bound of 30 ps keeps every register on a port path within the 5% of the
# period that sign-off allows around the mean arrival.
set ::env(CTS_ARGS) [list -max_skew 30]
