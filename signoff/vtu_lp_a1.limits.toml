# ------------------------------------------------------------------
# vtu_lp_a1.limits.toml    A1 respin of the low-power version: the
#                          low-power version's limits, unchanged
# ------------------------------------------------------------------

include = "signoff/vtu_lp.limits.toml"
