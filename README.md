# Bushbuck-CM

Bushbuck-CM is the coincidence-matrix chip of the endcap muon trigger: a full
84-pad IHP SG13G2 die at 160.32 MHz. For every 40.08 MHz bunch crossing it
takes 48 doublet and 48 triplet wire hits on two source-synchronous 24-bit
buses, finds up to two muon candidates in a 12-row coincidence matrix and sends
them north as two 8-bit beats. Every crossing is kept for up to 1,023 crossings
in a latency buffer of three SRAMs, and a level-1 accept copies a three-crossing
window to a derandomizer of three more SRAMs, from which it is sent
zero-suppressed, with BCID, L1 ID and CRC-8, on one 80 Mb/s line. An SPI slave
holds the configuration, which is parity-checked every cycle, with the latency
and control registers triplicated.

![Routed die](runs/final_layout.png)

The picture is the routed die of run F7 (`make final-picture`): the pad ring
with its bond pads, the six SRAMs in three slices (doublet south-west,
triplet north-east, candidates and BCID south-east), the standard cells and
the signal routing on Metal2 to Metal5. The supply grid, Metal1 and the fill
are hidden. Release 1.2 reroutes 27 nets of this layout and nothing else;
`runs/patch_1_2.png` (`make patch-picture`) shows its nine spares and the
nets on their pins.

## Releases

| Release | Commit | Run | Date | What changed |
| --- | --- | --- | --- | --- |
| 1.0 | `37cf606` | V1 | 2026-12-20 | first signed-off release |
| 1.1 | `c1dd268` | V2 | 2026-12-21 | 36 clusters of spare cells (540 cells) in the base layers for metal-only changes; the layout tool's timer times the inputs of a gate one at a time, as sign-off does, so `make signoff` ends clean |
| 1.2 | `80b572c` | V3 | 2026-12-21 | first metal revision of 1.1: `BUSY_SEEN` in event flag bit 4 and the revision in `CHIP_ID` (0xCB02), on nine spare cells; Via1 to Via4 and Metal2 to Metal5 change |

A release is rebuilt from a clean checkout of its commit with `build/`
empty, by `make signoff SIGNOFF_FLAGS=--release`. For release 1.0 that is
`git checkout 37cf606`: its run ends in SIGNOFF PASS and then in make's
error from the timing comparison, which its README lists as open. Release
1.1 is rebuilt the same way at `c1dd268`, by its own Makefile.

Release 1.2 is a metal revision of release 1.1, and the change of function
came after the RTL freeze: the readout system asked for `BUSY_SEEN` in the
event header and for the revision in `CHIP_ID` (interface, sections 4.3,
5.2 and 8). The RTL change is one register and one term in `cm_formatter`
and the constant in `cm_regs`. `make signoff` on main builds release 1.2
in three steps:

1. `make base` rebuilds release 1.1's final layout from commit `c1dd268`
   with that commit's own files and flow, and holds its final DEF to run
   F7's checksum (`runs/release_1_1_final_def.sha256`). The clone must hold
   that commit; one without it stops with a plain message.
2. `make patch` connects nine spare cells of two clusters as the patch table
   of plan section 14.5 gives them, on the base's final database, and
   routes the 27 touched nets again (`flow/eco_patch.tcl`). No cell is added,
   removed, moved or resized. `make final` then writes the DEF and GDS of
   the patched database and draws the metal fill again only where the
   routing changed.
3. The sign-off command runs with `signoff/cm_chip_rev2.toml`, the chip's
   configuration and limits plus a frozen table against the base, and the
   project's checks follow on the patched layout, the mask comparison among
   them.

The masks that change are Via1 to Via4 and Metal2 to Metal5 (`make
mask-compare`); every layer below Metal1, Metal1 itself and the top metals
are release 1.1's. `runs/release_1_2.rst` records the patch, its runs and
release 1.2 against 1.1.

## Setup

The Makefile needs two variables and stops at once, with a message, when
either is unset or wrong:

| Variable | Folder |
| --- | --- |
| `FLOW_HOME` | OpenROAD-flow-scripts' `flow` folder, with `platforms/ihp-sg13g2` |
| `PDK_ROOT` | the folder that holds the IHP SG13G2 kit, `ihp-sg13g2/libs.ref` |

`.ci/run` sets both to `/opt/orfs/flow` and `/opt/pdk` when they are unset.
`build/` holds every product and may be a link to another disk.

## Targets and results

The figures come from sign-off run F8 (`runs/release_1_2.rst`), a whole
run of `make signoff` from a clean checkout of commit `80b572c`, which release
run V3 at commit `80b572c` repeated, and from the runs named in the last
column. `runs/signoff.csv` holds F8's figures, which later runs are held
to.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 160.32 MHz, no negative slack | +0.670 ns worst (matrix to candidate select) | F8 sign-off |
| Hold at every corner, both modes | no negative slack | +0.016 ns worst (shift, fast) | F8 sign-off |
| Throughput | one crossing per 4 core cycles | 4 | F8 bench |
| Hit capture to first candidate beat | at most 20 core cycles | 15 on the RTL and on the final netlist | F8 bench and gate simulation |
| Latency spread within a run | 0 | 0 on the RTL and on the final netlist | F8 bench and gate simulation |
| Cells | planned 21,795 (corrected from 31,000), at most 62,000 | 21,778 at synthesis and 28,501 placed, 540 spares among them, as sign-off counts them | F8 sign-off |
| Matrix window | +-5 to +-7 | +-7 | `runs/first_synthesis.rst` |
| Die | square, the larger of 56% utilization and the 84-pad ring; at most 5,391,684 um2 | 2,322 um square, 5,391,684 um2, set by the ring | F8 sign-off (goal) |
| Static IR drop | 3% per rail | 0.82% worst | F8 sign-off |
| Supply pad current | DC limit of each pad | 18.6 mA worst against 155 mA (estimated limit) | `make pad-em` on F8 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met, no router marker | F8 sign-off |
| DRC with seal ring and fill | no marker | no counted marker (the 861 Pad.fR markers where the kit's bond pad meets its I/O cell are noted, not counted) | F8 sign-off |
| Antenna, kit's deck without diode credit | no marker | no marker in any of its 31 rules | by hand on M2's GDS, the layout of F8 and V3 |
| Density | the kit's rules | Activ 40.4%, GatPoly 18.5%, Metal1 to Metal5 47.1 to 54.7% of the die | F8 sign-off |
| LVS | no error | 22 of 22 items pass | F8 sign-off |
| Power on the workload | none | 61.1 mW, pads included | F8 sign-off |
| Coverage | 90% of lines and branches | 99.07% and 98.95% | F8 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | F8 sign-off |
| Metal revision | base layers, pins, pad order, outline and ports of release 1.1 | no cell added, removed, resized or moved; 27 nets rerouted; no layer below Metal1 differs | F8 sign-off (frozen), `make mask-compare` |
| Spare cells | a cluster within a stated distance of every standard cell (plan section 14: 200 um) | 531 spares left; flop, MUX2, XOR2, inverter, buffer and tie within 177 um of every standard cell, NAND2, NOR2 and AND-OR-invert within 263 um (plan section 14.6) | `make spare-check` on F8 |

The closure work of runs H1 to H6 (`runs/hold_closure.rst`) cut the hold
cells from 2,695 in F5 to 660 in release 1.0, and the readout and core clock
trees end within 0.10 ns of each other at both corners
(`runs/clock_tree.rst`). Releases 1.1 and 1.2 carry 1,127 hold cells (see
Open). The flow's own timing of the final layout agrees with sign-off within
11 ps on all 28 worst paths by class (`make timing-compare`).

## Status

The RTL was frozen at commit `6006ec4`; the change of release 1.2 came after
that freeze, at the readout system's request, and was made as a metal
revision. The die is fixed at 2,322 um, set by the 84-pad ring, and held to
the locked goal of 5,391,684 um2.

The planned size is 21,795 cells, the count of the first synthesis with the
matrix window at its largest value of 7, in place of the specification's
31,000. No logic was added or removed to approach that figure. The plan
(`doc/plan.rst`) gives the count by unit and where it parts from the estimate
in section 4.4, and derives the derandomizer's depth and BUSY threshold in
section 5.4.

Release run V3, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of commit `80b572c` with `build/` empty, rebuilt the release 1.1 base from
its commit, patched it, and ended in **SIGNOFF PASS** in the release form with
the metal revision's configuration: 31 checks passed in both modes (`func`,
`shift`) at the three corners, the frozen check against release 1.1, the
record check, DRC with the seal ring and fill, LVS and the die goal included,
and `signoff/pending` is empty. Every project check that `make signoff` runs
after the sign-off command passed, so the target ended clean: the floorplan
and spare checks, the scan flush and four-state reset check of the patched
netlist, its equivalence with the RTL, the mask comparison, the document
check, the pad currents, the timing comparison and the hand-off views. Run
F8, the same target with `--record` from the same commit, also ended in
SIGNOFF PASS, with the kit's extra DRC rules, and recorded the same figures
as run M2, which wrote `runs/signoff.csv`. The final DEF of M2, F8 and V3 is
the same byte for byte. The figures in this README come from commit
`80b572c` (F8, V3); later commits change records, documents and one input
check of the patch table reader, and leave the layout as it is.

Closed:

- The specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review
  table (`doc/design_review.rst`), integration notes (`doc/integration.rst`),
  pinout by pad (`doc/pinout.rst`) and bus plan (`doc/bus_plan.rst`), the last
  two regenerated from the patched database and held to it by `make doc-check`.
- The full RTL in `rtl/`, the reference model in `model/`, and the testbench
  `tb/cm_tb.sv`, whose eleven runs pass on the RTL and on the synthesized and
  final netlists from random starts, and check `BUSY_SEEN` in every event
  against `ro_busy` at the pins.
- Constraints for the `func` and `shift` modes in `constraints/`.
- The flow from synthesis to a routed, sealed and filled GDS, with scan
  (eight chains of 509 or 510 flops, flushed in simulation), a balanced clock
  root, repair one corner a session, a hold ECO on the routed layout,
  equivalence of the netlist to the RTL, and density fill.
- The metal revision: the release 1.1 base rebuilt from its commit and held to
  its checksum, the patch table and the scripted ECO stage, the local fill,
  the frozen check, the mask comparison (seen to fail on release 1.0 against
  1.1) and the spare check against the patch table.
- The hand-off views (`make views`): GDS, LEF abstract, Liberty at three
  corners, netlist, SPEF of each corner and the SDC of each mode, each checked
  against the layout or the sign-off run (`doc/integration.rst`, section 10).
- Spare cells for metal-only changes: 36 clusters of 15 cells derived in plan
  section 14, placed after global placement, out of the scan chains; release
  1.2 uses nine of them.
- The flow's timing agrees with sign-off's on every class, since the layout
  tool's timer times the inputs of a gate one at a time (`tools/README.rst`).

Open:

- The reset value of the new `BUSY_SEEN` register cannot be seen at the pins:
  `ro_busy` is asserted in the first cycle after every reset, so the flag is
  set then whatever its reset value, and a mutant that sets it to 1 survives
  every testbench run. The sign-off draw did not pick that line.
- Two mutants survive the sign-off draw, within its bars. One removes the
  reset of `tcap_reset_q`, which then takes its reset value from the register
  file on the first core clock of a chip reset. A legal chip reset lasts at
  least four core clocks, and `rst_n` holds the triplet capture's
  synchronizers meanwhile, so no legal input shows it. The other inverts
  `rank_valid` as the enable of `cand_toggle` in the candidate select, which
  moves the candidate update onto a rising `clk_rd` edge and changes nothing
  at the pins in zero-delay simulation. The hand-over assertion of
  `make handover` fails on it in the RTL, but the sign-off testbench must stay
  at the pins and the sign-off command simulates its mutants as one flat
  module whose nets have no names, so no check in its mutant runs sees the
  phase. The `paired_q` mutant is caught by the `resets` run since the
  specification settled the write that ends a readout reset and resets a
  capture, but only through the zero-delay order of two clock edges.
- After the patch, NAND2, NOR2 and AND-OR-invert spares reach some cells near
  `slice_c_03` and `trigger_00` only within 255 to 263 um, beyond
  the plan's 200 um (plan section 14.6). A next change there takes those gates
  from the neighbouring clusters or a longer wire.
- The pad DC current limit of 155 mA is an estimate from the technology LEF,
  since the kit gives none for its pad cells, and the SRAM hold figures rest
  on the kit's only fast SRAM view, at -55 C.
- The specification gives no L1A rate, so the derandomizer's depth is derived
  for the 100 kHz usual at the LHC (plan section 5.4).

For a later release of the base layers, none of which release 1.2 can make,
since each changes the base layers:

- Releases 1.1 and 1.2 carry 1,127 hold and ECO cells, against 660 in
  release 1.0. The 72 spare flops hang on the core clock tree in 36 places,
  which gave the tree more leaf buffers and made the core registers arrive
  69 ps later at the slow corner, so the test-capture paths of shift mode
  from the bus and SPI registers took 624 hold cells against 262. Run S6,
  with the spare flops' clocks tied until an ECO moves them, carried 636
  (`runs/release_1_1.rst`, section 3).
- There is no metal-programmable revision code: a later metal revision should
  change one via per bit of the `CHIP_ID` revision, not spare logic.
- The core clock's mean insertion delay is about 2.7 ns at the slow corner,
  44% of the period, behind the balanced root.
## Building and checking

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench and
mutants), the testbench with the hand-over assertion, the flow through
placement, the floorplan check, the spare check and its self-test on the
placed DEF, the early constraint checks on the placed DEF, and the
equivalence check. `.ci/run` calls it.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD and Python 3. The
synthesis, layout, simulation and equivalence tools and the steps each runs are
given in `tools/README.rst`. `build/` holds every product, and no product is
committed.

| Target | What it does |
| --- | --- |
| `make signoff` | release 1.2 from a clean checkout: synthesis of the RTL, the release 1.1 base, the patch, the sign-off command with `signoff/cm_chip_rev2.toml` and the project's checks (outside CI); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make base` | release 1.1's final layout rebuilt from commit `c1dd268` into `build/base/`, held to run F7's DEF checksum |
| `make patch`, `make final` | the patch table of plan section 14.5 on the base's database, the rerouted nets, and the final DEF and GDS with their fill |
| `make patch-nets`, `make patch-picture` | the nets that differ from the base with their route lengths; the patched spares and nets over the cells (`runs/patch_1_2.png`) |
| `make mask-compare` | layer-by-layer XOR of the base's and the final GDS; fails when a layer below Metal1 differs |
| `make flow-timing`, `make timing-compare` | the flow's timing of every endpoint, one corner a session, from OpenROAD's extraction of the final layout, and its worst path of each class against the last sign-off run |
| `make spare-check` | spares by type and region, their ties and open outputs, the spares of the patch table connected as it gives, and the distance from every standard cell to the nearest free spare of each type, on the final DEF (run by `make signoff`); `make spare-check-self-test` plants faults in copies of the DEF |
| `make spare-picture` | the spare clusters over the placed cells (`runs/spare_cells.png`) |
| `make hold-census` | hold misses without the hold cells, and the hold cells that a miss needs, by class |
| `make clock-report CLOCK_STAGE=final` | clock arrivals by domain at the slow and fast corners |
| `make pad-em` | supply pad currents of a sign-off run against their limit |
| `make cell-count` | cells of the synthesized netlist by unit |
| `make readout-queue` | readout time by event and BUSY probability by L1A rate |
| `make bus-plan`, `make views` | the bus plan table, and the hand-off views in `build/views/` |
| `make doc-check` | regenerates the bus plan and the pinout into `build/doc_check/` and fails where they differ from `doc/` (run by `make signoff`) |
| `make scan-flush`, `make xcheck` | scan shift through every chain; four-state reset check |
| `make handover` | every testbench run in the simulator, with the stage-s8 hand-over assertion bound to the RTL |
| `make bench` | sign-off function checks on the RTL |
| `make mutants` | the sign-off mutant check |
| `make synth` | synthesis to `build/flow/synth/cm_chip.v` |
| `make place` | floorplan, pad ring, grid and placement; `build/flow/place/cm_chip.def` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make equivalence` | proves the placed netlist equal to the RTL (`make signoff`: the final, patched netlist) |
| `make pinout` | writes `doc/pinout.rst` from the final DEF: every pad's edge, slot, bond pad, cell, drive and test role, and the scan chains traced in the layout |
| `make cases` | writes the testbench cases from the reference model |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases and bad inputs for the project's checks |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | flow settings and the floorplan, pad ring, macro, grid and scan scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations of the chip and of its metal revision, the locked limits and the pending list |
| `doc/` | specification, plan, review, integration notes and pinout |
| `runs/` | records of the runs that decided something |
