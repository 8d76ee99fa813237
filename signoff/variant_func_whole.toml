# -----------------------------------------------------------------------------
# variant_func_whole.toml  power of the workload from the table load's end
# -----------------------------------------------------------------------------

# A comparison window of specification section 14.1, not a sign-off case
[power]
workload = "test=workload"
from_ns  = "load_end_ns"
