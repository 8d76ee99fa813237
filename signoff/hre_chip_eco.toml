# -----------------------------------------------------------------------------
# hre_chip_eco.toml  sign-off configuration of release 1.1
# -----------------------------------------------------------------------------

include = ["signoff/hre_chip.limits.toml", "signoff/variant_$variant.toml", "signoff/chip_common.toml"]
name    = "hre_chip_eco-$variant"
design  = "build/eco/design.json"
patience = 2

# The design is the patched copy that make eco writes under build/eco, and the
# layout is the ECO on the routed database of release 1.0.
[vars]
variant = "func"
syn     = "build/eco/syn"
layout  = "build/eco/flow"

[files]
synth = "$syn/hre_chip.v"
def   = "$layout/final.def"
gds   = "$layout/hre_chip.gds"
