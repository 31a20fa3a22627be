# ============================================================================
# top_cts.tcl : laypnr clock tree options of the top
# ============================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it. The
# trunks and roots are BUFx12, which with the M5 clock wires keeps the
# insertion near the partition's own.
set ::env(CTS_ARGS) [list \
  -max_skew  30 \
  -root_buf  BUFx12_ASAP7_75t_L \
  -tree_buf  BUFx12_ASAP7_75t_L]
