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

The picture is the routed die of run F6 (`make final-picture`): the pad ring
with its bond pads, the six SRAMs in three slices (doublet south-west,
triplet north-east, candidates and BCID south-east), the standard cells and
the signal routing on Metal2 to Metal5. The supply grid, Metal1 and the fill
are hidden.

## Release 1.0

Release 1.0 is commit `37cf606`, tagged `v1.0`. Run V1, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, ended in
**SIGNOFF PASS** in the sign-off command's release form (30 checks passed,
the record check included; frozen, rebuilt, levels and faults had nothing to
judge). It rebuilt the layout of run F6 byte for byte and gave its figures,
below. In its release form the command ran 591 of the kit's DRC rules and
left the extra rules out for a design of over 10,000 cells, as its note
says; run F6 ran all 863, with no counted marker, on a GDS that differs
from V1's only in the time stamps of its headers. The project's checks that `make signoff` runs after the sign-off
command passed, the document check and the hand-off views included, but the
comparison of the flow's timing with sign-off's (see Open), so the target
ends with an error. `runs/closure_signoff.rst` records F6 and V1.

## Targets and results

The figures come from sign-off run F6 (`runs/closure_signoff.rst`), a whole
run of `make signoff` from a clean checkout of commit `5fddc67`, which release
run V1 at commit `37cf606` repeated with the same figures, and from the runs
named in the last column. `runs/signoff.csv` holds F6's figures, which later
runs are held to.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 160.32 MHz, no negative slack | +0.767 ns worst (matrix to candidate select) | F6 sign-off |
| Hold at every corner, both modes | no negative slack | +0.020 ns worst (shift, fast) | F6 sign-off |
| Throughput | one crossing per 4 core cycles | 4 | F6 bench |
| Hit capture to first candidate beat | at most 20 core cycles | 15 on the RTL and on the final netlist | V1 bench and gate simulation |
| Latency spread within a run | 0 | 0 on the RTL and on the final netlist | V1 bench and gate simulation |
| Cells | planned 21,795 (corrected from 31,000), at most 62,000 | 21,777 at synthesis and 27,358 placed, as sign-off counts them | F6 sign-off |
| Matrix window | +-5 to +-7 | +-7 | `runs/first_synthesis.rst` |
| Die | square, the larger of 56% utilization and the 84-pad ring; at most 5,391,684 um2 | 2,322 um square, 5,391,684 um2, set by the ring | F6 sign-off (goal) |
| Static IR drop | 3% per rail | 0.69% worst | F6 sign-off |
| Supply pad current | DC limit of each pad | 18.1 mA worst against 155 mA (estimated limit) | `make pad-em` on F6 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met, no router marker | F6 sign-off |
| DRC with seal ring and fill | no marker | no counted marker (the 861 Pad.fR markers where the kit's bond pad meets its I/O cell are noted, not counted) | F6 sign-off |
| Antenna, kit's deck without diode credit | no marker | no marker | by hand on F6's GDS |
| Density | the kit's rules | Activ 40.4%, GatPoly 18.6%, Metal1 to Metal5 47.1 to 54.8% of the die | F6 sign-off |
| LVS | no error | 22 of 22 items pass | F6 sign-off |
| Power on the workload | none | 59.9 mW, pads included | F6 sign-off |
| Coverage | 90% of lines and branches | 99.07% and 98.95% | F6 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | F6 sign-off |

The closure work of runs H1 to H6 (`runs/hold_closure.rst`) cut the hold
cells from 2,695 in F5 to 660, of which 621 lie on paths that would miss at
sign-off without them (`make hold-census`), and the placed cells from 30,130
to 27,358. The readout and core clock trees now end within 0.10 ns of each
other at both corners, where the readout tree ended 1.29 ns (slow) after the
core tree before (`runs/clock_tree.rst`). The flow's own timing of the final
layout agrees with sign-off within 13 ps on 27 of the 28 worst paths by class
(`make timing-compare`).

## Status

The RTL is frozen at commit `6006ec4`. The die is fixed at 2,322 um, set by
the 84-pad ring, and held to the locked goal of 5,391,684 um2.

The planned size is 21,795 cells, the count of the first synthesis with the
matrix window at its largest value of 7, in place of the specification's
31,000. No logic was added or removed to approach that figure. The plan
(`doc/plan.rst`) gives the count by unit and where it parts from the estimate
in section 4.4, and derives the derandomizer's depth and BUSY threshold in
section 5.4.

Run F6, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`5fddc67`, ended in **SIGNOFF PASS**: every check of the sign-off command
passed in both modes (`func`, `shift`) at the three corners, DRC with the
seal ring and fill, LVS and the die goal included, and `signoff/pending` is
empty. Release run V1 at commit `37cf606` repeated it in the release form.
The project's checks that `make signoff` runs after the sign-off command
passed in both runs but one, the comparison of the flow's timing with
sign-off's (below). The figures in this README come from commits `5fddc67`
(F6) and `37cf606` (V1); later commits change only records.

Closed:

- The specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review
  table (`doc/design_review.rst`), integration notes (`doc/integration.rst`),
  pinout by pad (`doc/pinout.rst`) and bus plan (`doc/bus_plan.rst`), the last
  two regenerated from the routed database and held to it by `make doc-check`.
- The full RTL in `rtl/`, the reference model in `model/`, and the testbench
  `tb/cm_tb.sv`, whose eleven runs pass on the RTL and on the synthesized and
  final netlists from random starts.
- Constraints for the `func` and `shift` modes in `constraints/`.
- The flow from synthesis to a routed, sealed and filled GDS, with scan
  (eight chains of 509 or 510 flops, flushed in simulation), a balanced clock
  root, repair one corner a session, a hold ECO on the routed layout,
  equivalence of the placed netlist to the RTL, and density fill.
- The hand-off views (`make views`): GDS, LEF abstract, Liberty at three
  corners, netlist, SPEF of each corner and the SDC of each mode, each checked
  against the layout or the sign-off run (`doc/integration.rst`, section 10).

Open:

- The flow's timing of the final layout differs from sign-off's by 29 ps on
  one class, the worst trigger-to-readout setup path at the slow corner
  (1.428 ns in the flow, 1.457 ns in sign-off), where 25 ps is the bound. On
  the same slew and load the two timers take different arcs of one
  `sg13g2_o21ai_1` (a default and a state-dependent arc from B1), and the
  flow's figure is the more pessimistic. `make timing-compare` reports it as
  a failure, so `make signoff` ends with an error after all its steps have
  run. The other 27 figures agree within 13 ps.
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
- Most of the 660 hold cells serve the test-capture paths from the bus and
  SPI registers to the core registers in shift mode (262) and the bus pins
  (218). The test clocks of the bus and SPI registers stay ahead of the core
  tree's delay, because the bus pins could not take the extra hold delay
  within their setup budget in operation (run H5).
- The pad DC current limit of 155 mA is an estimate from the technology LEF,
  since the kit gives none for its pad cells, and the SRAM hold figures rest
  on the kit's only fast SRAM view, at -55 C.
- The specification gives no L1A rate, so the derandomizer's depth is derived
  for the 100 kHz usual at the LHC (plan section 5.4).

## Building and checking

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench and
mutants), the testbench with the hand-over assertion, the flow through
placement, the floorplan check, the early constraint checks on the placed DEF,
and the equivalence check. `.ci/run` calls it.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD and Python 3. The
synthesis, layout, simulation and equivalence tools and the steps each runs are
given in `tools/README.rst`. `build/` holds every product, and no product is
committed.

| Target | What it does |
| --- | --- |
| `make signoff` | everything from synthesis to GDS, the sign-off command and the project's checks (outside CI); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make flow-timing`, `make timing-compare` | the flow's timing of every endpoint, one corner a session, from OpenROAD's extraction of the final layout, and its worst path of each class against the last sign-off run |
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
| `make equivalence` | proves the placed netlist equal to the RTL |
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, plan, review, integration notes and pinout |
| `runs/` | records of the runs that decided something |
