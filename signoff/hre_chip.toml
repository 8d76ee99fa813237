# -----------------------------------------------------------------------------
# hre_chip.toml  sign-off configuration of the chip
# -----------------------------------------------------------------------------

include = ["signoff/hre_chip.limits.toml", "signoff/variant_$variant.toml", "signoff/chip_common.toml",
           "signoff/rules_$rules.toml"]
name    = "hre_chip-$variant"
design  = "design.json"
patience = 2

# -D variant=shift takes power and drop from the scan shift run. -D syn=...
# and -D layout=... judge a copy of the results while the flow runs on.
[vars]
variant = "func"
rules   = "main"
syn     = "build/syn"
layout  = "build/flow"

[files]
synth = "$syn/hre_chip.v"
def   = "$layout/final.def"
gds   = "$layout/hre_chip.gds"

# ---------------------------------------------------------------- faults
# The bench must see an idle fill that a word-0 read interrupts after every
# commit, as in release 1.1.
[[fault]]
name  = "rearm_after_write"
build = "grep -q 'if (rx_stop && in_line) begin' rtl/correction.sv && sed -i 's/if (rx_stop \\&\\& in_line) begin/if ((rx_stop \\&\\& in_line) || write) begin/' rtl/correction.sv"
fails = "bench"

# ---------------------------------------------------------------- hand-off tables
[[rebuilt]]
committed = "doc/pins.rst"
built     = "build/handoff/pins.rst"

[[rebuilt]]
committed = "doc/scan_chains.rst"
built     = "build/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/scan_chains.txt"
built     = "build/handoff/scan_chains.txt"
