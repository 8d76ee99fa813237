# -----------------------------------------------------------------------------
# variant_func.toml  power and drop on the functional workload
# -----------------------------------------------------------------------------

# The window is the busiest line period of the stream, which leaves out the
# pipeline fill, the drain and the register reads after the last line.
[power]
workload = "test=workload"
from_ns  = "busy_line_start_ns"
to_ns    = "busy_line_end_ns"
