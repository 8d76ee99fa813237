# -----------------------------------------------------------------------------
# variant_shift_before.toml  power of the reset and read ahead of the shift
# -----------------------------------------------------------------------------

# A comparison window of specification section 14.1, not a sign-off case. The
# stretch ends at the clk edge before test mode, 19,540 ns in release 1.1,
# where the mask write ahead of the shift moves it by 4,120 ns.
[power]
workload = "test=shift"
from_ns  = 0
to_ns    = 19540
