# -----------------------------------------------------------------------------
# variant_shift.toml  power and drop during scan shift
# -----------------------------------------------------------------------------

# The window holds whole shift rounds once the random fill has reached the end
# of every chain, and leaves out the register reads and resets around the shift.
[power]
workload = "test=shift"
mode     = "shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
