# -----------------------------------------------------------------------------
# hre_chip_eco.toml  sign-off configuration of release 1.1
# -----------------------------------------------------------------------------

include = ["signoff/hre_chip.limits.toml", "signoff/variant_$variant.toml", "signoff/chip_common.toml",
           "signoff/rules_$rules.toml"]
name    = "hre_chip_eco-$variant"
design  = "build/eco/design.json"
patience = 2

# The design is the patched copy that make eco writes under build/eco, and the
# layout is the ECO on the routed database of release 1.0. -D rules=extra adds
# the kit's extra DRC rules.
[vars]
variant = "func"
rules   = "main"
syn     = "build/eco/syn"
layout  = "build/eco/flow"

[files]
synth = "$syn/hre_chip.v"
def   = "$layout/final.def"
gds   = "$layout/hre_chip.gds"

# ---------------------------------------------------------------- frozen
# The start is the routed database of release 1.0, as its DEF. The mask
# flops are new sinks of their group trees, and a new leaf buffer stands
# where every nearby leaf already drives eight sinks.
[frozen]
start  = "build/flow/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["u_core/u_registers/valve_mask_q*", "valve_mask_clock_leaf_*"]
reason = "the 16 VALVE_MASK flops join the clock trees of groups 0 to 2 as new sinks, and a new leaf buffer feeds some of them where the nearby leaves are full"

# ---------------------------------------------------------------- goals
# The estimate is 92 logic cells, two new clock leaf buffers and one buffer
# for each of the 34 nets that cross from the register file towards the
# valve register, 128 cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 192

# ---------------------------------------------------------------- faults
# The bench must see a valve that the mask no longer gates.
[[fault]]
name  = "mask_gate_removed"
build = "grep -q 'valve_next_q & valve_mask' build/eco/rtl/valve_scheduler.sv && sed -i 's/(valve_next_q & valve_mask)/valve_next_q/' build/eco/rtl/valve_scheduler.sv"
fails = "bench"

# ---------------------------------------------------------------- hand-off tables
[[rebuilt]]
committed = "doc/release_1_1/pins.rst"
built     = "build/eco/handoff/pins.rst"

[[rebuilt]]
committed = "doc/release_1_1/scan_chains.rst"
built     = "build/eco/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/release_1_1/scan_chains.txt"
built     = "build/eco/handoff/scan_chains.txt"
