# ------------------------------------------------------------------
# vtu_a1.limits.toml    A1 respin limits, the same as A0's
# ------------------------------------------------------------------

include = "signoff/vtu.limits.toml"
