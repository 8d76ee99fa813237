# -----------------------------------------------------------------------------
# hre_chip_r22.toml  sign-off configuration of release 2.2
# -----------------------------------------------------------------------------

include = ["signoff/hre_chip.limits.toml", "signoff/variant_$variant.toml", "signoff/chip_common.toml",
           "signoff/rules_$rules.toml"]
name    = "hre_chip_r22-$variant"
design  = "build/r22/design.json"
patience = 2

# The design is the patched copy that make r22 writes under build/r22, and the
# layout is the change in the metal layers on the final database of release
# 2.1 built in the same tree. -D rules=extra adds the kit's extra DRC rules.
[vars]
variant = "func"
rules   = "main"
syn     = "build/r22/syn"
layout  = "build/r22/flow"

[files]
synth = "$syn/hre_chip.v"
def   = "$layout/final.def"
gds   = "$layout/hre_chip.gds"

# ---------------------------------------------------------------- frozen
# The start is the final DEF of release 2.1. Spare cells are connected where
# they stand, so every cell and the clock tree must be unchanged. The nets
# whose pins changed are routed again on every layer.
[frozen]
start  = "build/r21/flow/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.2 reuses every base-layer mask of release 2.1 and changes only metal and via layers"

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
build = "grep -q 'if (rx_stop && in_line) begin' build/r22/rtl/correction.sv && sed -i 's/if (rx_stop \\&\\& in_line) begin/if ((rx_stop \\&\\& in_line) || write) begin/' build/r22/rtl/correction.sv"
fails = "bench"

# ---------------------------------------------------------------- hand-off tables
[[rebuilt]]
committed = "doc/release_2_2/pins.rst"
built     = "build/r22/handoff/pins.rst"

[[rebuilt]]
committed = "doc/release_2_2/scan_chains.rst"
built     = "build/r22/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/release_2_2/scan_chains.txt"
built     = "build/r22/handoff/scan_chains.txt"
