# ----------------------------------------------------------------------------
# cm_chip.toml : sign-off configuration of the flat chip
# ----------------------------------------------------------------------------

include = ["signoff/cm_chip.limits.toml", "signoff/cm_chip_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/synth/cm_chip.v"
def   = "build/flow/final/cm_chip.def"
gds   = "build/flow/final/cm_chip.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Release 2.0 is a power release. Release 1.2 drew 61.1 mW on the sustained
# workload, 13.3 mW of it in the pads, which the board loads set. The goal
# takes 15% off its core's 47.8 mW.
[[goal]]
figure = "power_mw"
max = 54.0
