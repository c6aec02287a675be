# ----------------------------------------------------------------------------
# cm_chip_rev2.toml : sign-off of the chip's first metal revision
# ----------------------------------------------------------------------------

# Release 1.2 changes the metal and via layers of release 1.1 alone. Every
# limit, mode, corner and crossing is the chip's own (cm_chip.toml); the
# frozen table holds the layout to release 1.1's final one, rebuilt from its
# commit by make base.
include = "signoff/cm_chip.toml"

[frozen]
start  = "build/base/src/build/flow/final/cm_chip.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # new nets of the patch table (plan section 14.5)
  "eco_*",
  # spare inputs taken off their ties
  "spare_slice_c_03_lo0", "spare_slice_c_03_lo1", "spare_slice_c_03_lo2",
  "spare_trigger_00_lo1", "spare_trigger_00_lo2",
  # existing nets that gain a spare input
  "_010_", "net4021", "clknet_leaf_59__013_",
  "u_core/u_fmt/_0072_", "u_core/u_fmt/_0073_", "u_core/u_fmt/_1032_",
  "u_core/u_regs/_1050_", "u_core/u_regs/_1062_", "u_core/u_regs/_1071_", "u_core/u_regs/_1102_",
  # nets that lose a pin: the old next states of rdata[0] and rdata[1], and
  # the core clock leaf of the flop that now holds BUSY_SEEN
  "u_core/u_regs/_1072_", "u_core/u_regs/_1103_", "clknet_leaf_320__016_",
]
reason = """A metal revision. The base layers, pins, pad order, outline and ports \
are release 1.1's, and on every metal and via layer only the nets that the \
patch table of the plan (section 14.5) touches are routed again: the new \
nets between spares, the tie nets of the spares it takes, the existing nets \
that a spare input joins, and the nets whose pins move to a spare's output \
or, for the BUSY_SEEN flop, to the readout clock leaf."""
