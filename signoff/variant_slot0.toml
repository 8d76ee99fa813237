# -----------------------------------------------------------------------------
# variant_slot0.toml  power and drop of shift slot 0 in one round
# -----------------------------------------------------------------------------

# A comparison window of specification section 14.2, not a sign-off case.
# Round 590 of the shift run's window starts at 56,080 ns with the clk edge of
# slot 0. The activity comes from a zero-delay run, so every toggle of slot 0
# falls on its clk edge, and the window opens 2.5 ns before that edge.
[power]
workload = "test=shift"
mode     = "shift"
from_ns  = 56077.5
to_ns    = 56087.5
