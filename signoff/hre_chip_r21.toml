# -----------------------------------------------------------------------------
# hre_chip_r21.toml  sign-off configuration of release 2.1
# -----------------------------------------------------------------------------

include = ["signoff/hre_chip.limits.toml", "signoff/variant_$variant.toml", "signoff/chip_common.toml",
           "signoff/rules_$rules.toml"]
name    = "hre_chip_r21-$variant"
design  = "build/r21/design.json"
patience = 2

# The design is the patched copy that make r21 writes under build/r21, and the
# layout is the change in the metal layers on the routed database of release
# 2.0 built in the same tree. -D rules=extra adds the kit's extra DRC rules.
[vars]
variant = "func"
rules   = "main"
syn     = "build/r21/syn"
layout  = "build/r21/flow"

[files]
synth = "$syn/hre_chip.v"
def   = "$layout/final.def"
gds   = "$layout/hre_chip.gds"

# ---------------------------------------------------------------- frozen
# The start is the final DEF of release 2.0. Spare cells are connected where
# they stand, so every cell, the clock tree and every layer from Metal4 up
# must be unchanged.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal4", "Via3", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 reuses every base-layer mask of release 2.0 and every mask from Via3 up; only Metal1 to Metal3 and Via1 and Via2 change"

# ---------------------------------------------------------------- goals
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ---------------------------------------------------------------- faults
# The bench must see an idle fill that a word-0 read interrupts after every
# commit, as in release 1.1.
[[fault]]
name  = "rearm_after_write"
build = "grep -q 'if (rx_stop && in_line) begin' build/r21/rtl/correction.sv && sed -i 's/if (rx_stop \\&\\& in_line) begin/if ((rx_stop \\&\\& in_line) || write) begin/' build/r21/rtl/correction.sv"
fails = "bench"

# ---------------------------------------------------------------- hand-off tables
[[rebuilt]]
committed = "doc/release_2_1/pins.rst"
built     = "build/r21/handoff/pins.rst"

[[rebuilt]]
committed = "doc/release_2_1/scan_chains.rst"
built     = "build/r21/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/release_2_1/scan_chains.txt"
built     = "build/r21/handoff/scan_chains.txt"
