# -----------------------------------------------------------------------------
# hre_chip_r12.toml  sign-off configuration of release 1.2
# -----------------------------------------------------------------------------

include = ["signoff/hre_chip.limits.toml", "signoff/variant_$variant.toml", "signoff/chip_common.toml",
           "signoff/rules_$rules.toml"]
name    = "hre_chip_r12-$variant"
design  = "build/r12/design.json"
patience = 2

# The design is the copy with both patches that make r12 writes under
# build/r12, and the layout is the ECO on the routed database of release 1.1.
# -D rules=extra adds the kit's extra DRC rules.
[vars]
variant = "func"
rules   = "main"
syn     = "build/r12/syn"
layout  = "build/r12/flow"

[files]
synth = "$syn/hre_chip.v"
def   = "$layout/final.def"
gds   = "$layout/hre_chip.gds"

# ---------------------------------------------------------------- frozen
# The start is the routed database of release 1.1, as its DEF. The new flops
# are new sinks of the group trees, and one new leaf buffer feeds a scorer
# flop where the leaves nearby are full.
[frozen]
start  = "build/eco/flow/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["u_core/u_correction/running*", "u_core/u_correction/word0_stale*", "u_core/u_scorer/last_extra*",
          "u_core/u_scorer/quiet_ends*", "table_fill_clock_leaf_*"]
reason = "the flops running and word0_stale of correction and last_extra and quiet_ends of the scorer join the clock trees of groups 0 and 3 as new sinks, and a new leaf buffer feeds one where the nearby leaves are full"

# ---------------------------------------------------------------- goals
# The estimate is 48 cells of the edit and 18 buffers of repair, 66 cells, of
# which 34 are the scorer's line end counts.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 99

# ---------------------------------------------------------------- faults
# The bench must see an idle fill that a word-0 read interrupts after every
# commit, as in release 1.1.
[[fault]]
name  = "rearm_after_write"
build = "grep -q 'if (rx_stop && in_line) begin' build/r12/rtl/correction.sv && sed -i 's/if (rx_stop \\&\\& in_line) begin/if ((rx_stop \\&\\& in_line) || write) begin/' build/r12/rtl/correction.sv"
fails = "bench"

# ---------------------------------------------------------------- hand-off tables
[[rebuilt]]
committed = "doc/release_1_2/pins.rst"
built     = "build/r12/handoff/pins.rst"

[[rebuilt]]
committed = "doc/release_1_2/scan_chains.rst"
built     = "build/r12/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/release_1_2/scan_chains.txt"
built     = "build/r12/handoff/scan_chains.txt"
