# -----------------------------------------------------------------------------
# variant_shift_whole.toml  power of the whole scan shift run
# -----------------------------------------------------------------------------

# A comparison window of specification section 14.1, not a sign-off case
[power]
workload = "test=shift"
mode     = "shift"
