# ----------------------------------------------------------------------------
# cm_chip_2_1.toml : sign-off of release 2.1, metal revision 1 of release 2.0
# ----------------------------------------------------------------------------

# Release 2.1 changes the metal and via layers of release 2.0 alone. Limits,
# modes, corners and crossings are the chip's own. The design is the patched
# copy of the sources, and the layout the patched one, both built by make
# revision from release 2.0's final layout.
include = ["signoff/cm_chip.limits.toml", "signoff/cm_chip_common.toml"]
design  = "build/rev_2_1/design.json"

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------

[files]
synth = "build/rev_2_1/synth/cm_chip.v"
def   = "build/rev_2_1/layout/final/cm_chip.def"
gds   = "build/rev_2_1/layout/final/cm_chip.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/cm_chip.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # new nets of the patch table
  "eco_seu_flag", "eco_seu_seen", "eco_seu_seen_dn", "eco_seu_seen_d",
  "eco_h0_seu_n", "eco_h0_term_n", "eco_h0_term", "eco_revision_bit0",
  # tie nets that the spares of the table leave
  "spare_matrix_00_lo3", "spare_readout_00_lo0", "spare_readout_00_lo2",
  "spare_slice_c_05_lo1", "spare_slice_c_05_lo2",
  # existing nets that a spare input joins
  "_011_", "clknet_leaf_200__013_", "net4086",
  "u_core/u_fmt/_0014_", "u_core/u_fmt/_0047_", "u_core/u_fmt/_1035_",
  # the tie-low bit net of the revision code, whose load moves to the
  # tie-high cell (that cell's own net had no wire and keeps none)
  "u_core/u_regs/_0882_",
  # neighbours that the router moved by one track to reach a spare's pin
  "net6792", "u_core/u_lbuf/write_c[3]",
]
reason = """A metal revision. The base layers, pins, pad order, outline and ports \
are release 2.0's, and on every metal and via layer only the nets of the patch \
table of the plan (section 14.9) are routed again: its new nets, the tie nets \
of the spares it takes, the existing nets that a spare input joins, and the \
nets whose loads move. Two neighbours of spare pins were moved by one track, \
net6792 beside the revision code's tie-high cell and write_c[3] beside the \
spare flop of readout_00, so that the router could reach those pins."""

# ----------------------------------------------------------------------------
# Goals: release 2.0's figures, run V5
# ----------------------------------------------------------------------------

# The patch adds one register and six gates on the readout clock, whose
# period is 12.475 ns, and reroutes 23 nets, none on a path of the core
# clock. Setup may lose 0.05 ns (0.8% of the core period) to the coupling of
# rerouted wires beside core paths. Release 2.0 held hold by 16.7 ps, and a
# clock leaf that gains a sink may move its arrivals by a few ps, so hold may
# lose 5 ps. The new register and its nets add well under 0.1 mW on the
# workload, so power may rise by 0.3 mW (1%).
[[goal]]
figure = "setup_slack_ns"
min = 1.08

[[goal]]
figure = "hold_slack_ns"
min = 0.0117

[[goal]]
figure = "power_mw"
max = 34.56
