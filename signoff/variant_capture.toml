# -----------------------------------------------------------------------------
# variant_capture.toml  power and drop of the capture edge after shift
# -----------------------------------------------------------------------------

# A comparison window of specification section 14.2, not a sign-off case.
# The shift run takes test_mode and scan_en low together at 79,685 ns, after
# its last shift round. Every group gate opens, and the clk edge at 79,690 ns
# loads every flop from the logic while the chains hold random bits, as a
# capture does. The capture mode's clocks pulse every group on that one edge.
# The hold release at 79,685 ns falls before the window, as it falls in a
# cycle of its own in the scan shift simulation. The window opens 2.5 ns
# before the edge, as the slot windows do.
[power]
workload = "test=shift"
mode     = "capture"
from_ns  = 79687.5
to_ns    = 79697.5
