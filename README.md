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

The picture is the routed die of release 2.0, run F9 (`make final-picture`):
the pad ring with its bond pads, the six SRAMs in three slices (doublet
south-west, triplet north-east, candidates and BCID south-east), the standard
cells and the signal routing on Metal2 to Metal5. The supply grid, Metal1 and
the fill are hidden.

## Releases

| Release | Commit | Run | Date | What changed |
| --- | --- | --- | --- | --- |
| 1.0 | `37cf606` | V1 | 2026-12-20 | first signed-off release |
| 1.1 | `c1dd268` | V2 | 2026-12-21 | 36 clusters of spare cells (540 cells) in the base layers for metal-only changes; the layout tool's timer times the inputs of a gate one at a time, as sign-off does, so `make signoff` ends clean |
| 1.2 | `80b572c` | V3 | 2026-12-21 | first metal revision of 1.1: `BUSY_SEEN` in event flag bit 4 and the revision in `CHIP_ID` (0xCB02), on nine spare cells; Via1 to Via4 and Metal2 to Metal5 change |
| 2.0 | `3b42cd5` | V5 (commit `88abc50`'s run V4 failed on the mutant bar alone, with the same layout) | 2026-12-22 | new base layers for power: 30 clock gates, latency-buffer reads only around an L1A, spare flop clocks tied, gates at the tree's leaves and a shorter clock tree, and a metal-programmable revision code (`CHIP_ID` 0xCB10); 34.3 mW against 61.1 |
| 2.1 | `bb2ab38` | V6 | 2026-12-22 | first metal revision of 2.0, in the ECO form: `SEU_SEEN` in event flag bit 5 and `CHIP_ID` 0xCB11, on seven spares and the revision code's tie-high cell; Via1 to Via3 and Metal2 to Metal4 change |

A release is rebuilt from a clean checkout of its commit with `build/`
empty, by `make signoff SIGNOFF_FLAGS=--release`:

- Release 2.1: a clone at `bb2ab38`. Its run builds release 2.0 from that
  commit's own files, stops unless release 2.0's final DEF has run F9's
  SHA-256, applies `eco/` to a copy of the sources and the patch table of
  plan section 14.9 to release 2.0's final layout, and runs the sign-off
  command on both releases (`signoff/cm_chip.toml` and
  `signoff/cm_chip_2_1.toml`, side by side) and every project check on both
  layouts. Its release run V6 ended in SIGNOFF PASS for both.
- Release 2.0: `git checkout 3b42cd5`, or `bb2ab38`, with their own files.
  Its release run V5 ends in SIGNOFF PASS with every project check passed.
  Commit `88abc50` holds the same layout with the locked testbench, whose
  release run V4 failed on the mutant bar alone.
- Release 1.2: `git checkout 80b572c`, in a clone that holds commit
  `c1dd268`, since its `make signoff` rebuilds release 1.1's base from that
  commit (`make base`) and patches it.
- Release 1.1: `git checkout c1dd268`, by its own Makefile.
- Release 1.0: `git checkout 37cf606`. Its run ends in SIGNOFF PASS and then
  in make's error from the timing comparison, which its README lists as
  open.

Release 2.0 changes the RTL after the freeze (commit `6006ec4`), for two
reasons. It is a power release: the registers that load in a small fraction
of their cycles are clocked through clock gates (`rtl/cm_clkgate.sv` and
plan section 4.5), and the latency buffer reads its SRAMs only for the words
that the derandomizer stores (plan section 5.3). And a new base layer set
needs its own revision code, which later metal revisions must be able to
change: each bit of `CHIP_ID`'s revision field comes from a tie-high and
tie-low pair of its own (`rtl/cm_revcode.sv`, interface section 5.2, plan
section 14.7). The function at the pins is release 1.2's, and the testbench
of release 1.2 passes unchanged. After the layout, the specification states
`clk_out`'s phase after a reset (interface section 1), and the testbench gains
a check of it and the run `queue_loss`, the tests that the mutant survivors of
run V4 asked for. `runs/release_2_0.rst` records the power, the clock trees,
the gates, the hold cells, the revision trial, release 2.0 against 1.2, and
the tests and the sign-off (section 11).

Release 2.1 is the first metal revision of release 2.0, in the
requirements' ECO form (plan sections 14.8 and 14.9). At its commit
`bb2ab38` the RTL, testbench, case data, constraints and flow scripts are
release 2.0's, so that make rebuilds its layout. The change is the RTL patch
and the test patch in that commit's `eco/`, which make applies to a copy in
`build/rev_2_1/src`, and a patch table that the metal-revision stage applies to release 2.0's final
database: seven spares of three clusters and the revision code's tie-high
cell, whose 20 nets are routed again on Metal2 and Metal3 alone. Its sign-off
configuration, `signoff/cm_chip_2_1.toml` at that commit, takes the same locked limits, a
frozen table against release 2.0's final DEF and goals held to run V5.
`runs/release_2_1.rst` records the request, the review, the patch, the
masks, the tests and the runs.

![Release 2.1 patch](runs/patch_2_1.png)

The second picture is release 2.1's patch (`make patch-picture`): the
spares of `matrix_00`, `readout_00` and `slice_c_05` and their nets, from the
register of `seu_flag` beside the register file to the formatter.

## Setup

The Makefile needs two variables and stops at once, with a message, when
either is unset or wrong:

| Variable | Folder |
| --- | --- |
| `FLOW_HOME` | OpenROAD-flow-scripts' `flow` folder, with `platforms/ihp-sg13g2` |
| `PDK_ROOT` | the folder that holds the IHP SG13G2 kit, `ihp-sg13g2/libs.ref` |
| `PYTHON_EXE` | a Python with the `klayout` module, for the mask comparison (`python3` when unset) |

`.ci/run` sets both to `/opt/orfs/flow` and `/opt/pdk` when they are unset.
`build/` holds every product and may be a link to another disk.

## Targets and results

The figures come from sign-off run F9 (`runs/release_2_0.rst`), a whole run
of `make signoff SIGNOFF_FLAGS=--record` on release 2.0's layout, which the
clean record run F10 and the release runs V4 and V5 rebuilt byte for byte,
from run S2 (the function checks with `--record` on commit `3b42cd5`) and
release run V5 for the bench, coverage and mutants, and from the runs named
in the last column, release 2.0's figures as its commit `3b42cd5` holds
them. `runs/signoff.csv` on main holds the figures of base layer set 2's
record run K4 (commit `0bf15ec`), which later runs of main are held to.
Release 2.0's and 2.1's are in the file at their commits.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 160.32 MHz, no negative slack | +1.133 ns worst (the hand-over gate's enable), +0.670 in release 1.2 | F9 sign-off |
| Hold at every corner, both modes | no negative slack | +0.017 ns worst (shift, fast) | F9 sign-off |
| Throughput | one crossing per 4 core cycles | 4 | F9 bench |
| Hit capture to first candidate beat | at most 20 core cycles | 15 to 16 by bus phase, on the RTL and on the final netlist; plan section 4.3 derives 15 to 17, where the worst phase's 16 + *t* is rounded up and *t*, the synchronizer's clock-to-output and setup time, is 0 in simulation | B2, D3 and K4 bench and gate simulation (F9: 15, from the workload run alone) |
| Latency spread within a run | 0 | 0 on the RTL and on the final netlist | F9 bench and gate simulation |
| Cells | planned 21,795 (corrected from 31,000), at most 62,000 | 19,225 at synthesis (17,496 without buffers and ties), 498,526 um2 of placed cells, 592 spares and 878 clock gates among them | F9 sign-off |
| Matrix window | +-5 to +-7 | +-7 | `runs/first_synthesis.rst` |
| Die | square, the larger of 56% utilization and the 84-pad ring; at most 5,391,684 um2 | 2,322 um square, 5,391,684 um2, set by the ring | F9 sign-off (goal) |
| Static IR drop | 3% per rail | 0.36% worst (VDD), 0.28% (VSS) | F9 sign-off |
| Supply pad current | DC limit of each pad | 8.3 mA worst against 155 mA (estimated limit) | `make pad-em` on F9 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met, no router marker | F9 sign-off |
| DRC with seal ring and fill | no marker | no counted marker, with the kit's extra rules (the 861 Pad.fR markers where the kit's bond pad meets its I/O cell are noted, not counted) | F9 sign-off |
| Density | the kit's rules | no marker from the kit's density rules | F9 sign-off |
| LVS | no error | 22 of 22 items pass | F9 sign-off |
| Power on the workload | 54.0 mW (the project's goal for release 2.0) | 34.26 mW, pads included (61.11 in release 1.2) | F9 sign-off |
| Coverage | 90% of lines and branches | 99.11% and 98.99% over twelve runs | S2 and V5 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (25 in F9, before the tests of `runs/release_2_0.rst` section 11); 20 of 20 | S2 and V5 sign-off |
| Spare cells | a cluster within a stated distance of every standard cell (plan section 14: 200 um) | 37 clusters, 592 spares; every type within 179 um of every standard cell | `make spare-check` on F9 |

The release's own targets, from its issue and not the specification's:

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core registers' mean clock arrival, slow corner | at most 2.0 ns (2.725 in release 1.2) | 2.305 ns, not met (see Open) | `make clock-report CLOCK_STAGE=final` on F9 |
| Readout registers against the core mean | within 0.10 ns at both corners | +0.056 ns slow, -0.028 ns fast | same |
| Hold and ECO cells | at most 700 (1,127 in release 1.2) | 668 | `make hold-census` on F9 |
| Revision code | a bit turned by one connection, no spare | bit 0 turned on Via1, Metal2, Via2 and Metal3 alone, 3 nets routed, no front-end layer changed | `make revision-trial` on F9 |

The flow's own timing of the final layout agrees with sign-off within 25 ps on
every class (`make timing-compare`).

Release 2.1 is held to the same specification's targets by the same limits,
and to release 2.0's figures by its own goals (`signoff/cm_chip_2_1.toml`,
each V5's figure less an allowance stated there). Its figures come from run
F11 (`signoff run signoff/cm_chip_2_1.toml --record` on the patched layout of
commit `75c64b0`), which the release run V6 rebuilt byte for byte.

| Target | Limit | Release 2.1 | Release 2.0 | Run |
| --- | --- | --- | --- | --- |
| Setup, worst, slow | no negative slack; goal at least 1.08 ns | +1.133 ns | +1.133 ns | F11 sign-off |
| Hold, worst | no negative slack; goal at least 0.0117 ns | +0.017 (0.016654) ns | +0.017 ns | F11 sign-off |
| Power on the workload | 54.0 mW; goal at most 34.56 mW | 34.26 (34.264) mW | 34.26 mW | F11 sign-off |
| Base layers, pins, outline, ports | unchanged (frozen) | 0 cells added, removed, resized or moved; 22 nets rerouted | - | F11 sign-off (frozen) |
| Masks | metal and via layers only | Via1, Metal2, Via2, Metal3, Via3, Metal4; no front-end layer | - | `make mask-compare` on F11's layout |
| Patch nets on Metal2 and Metal3 | where the nets allow | every net of the table | - | `make patch-nets` |
| `CHIP_ID` | 0xCB11 | 0xCB11 (floorplan check, bench) | 0xCB10 | V6 |
| Mutants of the patched RTL | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | F11 sign-off |
| Spares left within 200 um of every cell | a note where not | every type but NAND2 (244 um), AND-OR-invert (239 um) and buffer (239 um) | every type within 179 um | `make spare-check` on F11's layout |

Main holds base layer set 2 with its readout repaired and its core clock
balanced again. Its record run K4 (`runs/core_clock.rst`) is held to the
same limits, and its own targets are release 2.0's goals and figures, which
the layout measures of plan section 15 are to improve; the core mean is
also held to B2's figure by the clock report's limit. Run D3
(`runs/readout_repair.rst`) is the record run of the readout repair before
the clock change, and run B2 (`runs/base_2.rst`) the baseline before the
repair.

| Target | Limit | Base layer set 2, K4 | Readout repair, D3 | Baseline B2 | Release 2.0, F9 | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Setup, worst, slow | no negative slack | +1.237 ns (into the latency buffer's hand-over register) | +0.997 ns | +0.970 ns | +1.133 ns | K4 sign-off |
| Hold, worst | no negative slack | +0.020 ns (`dbus_d[0]` to a capture entry register, `shift`, fast) | +0.019 ns | +0.016 ns | +0.017 ns | K4 sign-off |
| Power on the workload | 54.0 mW (release 2.0's goal) | 34.22 mW | 34.24 mW | 34.20 mW | 34.26 mW | K4 sign-off |
| Cells | at most 62,000 | 19,383 at synthesis, 498,530 um2 placed | 19,383, 499,294 um2 | 19,216, 497,238 um2 | 19,225, 498,526 um2 | K4 sign-off |
| Coverage | 90% of lines and branches | 99.78% and 99.75% | 99.78% and 99.75% | 99.11% and 98.98% | 99.11% and 98.99% | K4 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 (V5) | K4 sign-off |
| Core registers' mean clock arrival, slow | 2.0 ns (release 2.0's own); at most 2.301 ns (B2, the clock report's limit) | 2.165 ns: 2.301 met, 2.0 not met | 2.422 ns | 2.301 ns | 2.305 ns | `make clock-report CLOCK_STAGE=final` on K4 |
| Readout registers against the core mean | within 0.10 ns (release 2.0's own, the clock report's limit) | +0.046 ns slow, -0.031 ns fast | +0.044, -0.026 ns | +0.113, +0.006 ns | +0.056, -0.028 ns | same |
| Hold and ECO cells | at most 700 (release 2.0's own) | 648 | 658 | 578 | 668 | `make hold-census` on K4 |
| Spare cells | every type within 200 um | 36 clusters, 576 spares, every type within 172 um | 36, 576, 172 um | 36, 576, 174 um | 37, 592, 179 um | `make spare-check` on K4 |
| Latency, hit capture to first candidate beat | at most 20 core cycles | 15 to 16 by bus phase | 15 to 16 | 15 to 16 | 15 | K4 bench and gate simulation |
| Revision code | a bit turned by one connection | bit 0 on Via1, Metal2, Via2 and Metal3, 3 nets | the same | the same | the same layers | `make revision-trial` on K4 |
| `CHIP_ID` | 0xCB20 | 0xCB20 (floorplan check, bench) | 0xCB20 | 0xCB20 | 0xCB10 | K4 |

## Status

Main holds base layer set 2 (release 3.0) in development. Its RTL is release
2.0's with release 2.1's patches folded in (`SEU_SEEN` in event flag bit 5),
and `CHIP_ID` reads 0xCB20. This changes the RTL after the freeze for two
reasons: the readout system's request of release 2.1 is taken into the next
base layers, as a new base layer set does, and the base field of `CHIP_ID`
counts the new set (interface section 8). Release 3.0's layout measures are
later work (plan section 15), so the constraints are release 2.0's, and the
flow is release 2.0's with the routed hold repair run a second time at the
fast corner and the core clock balanced as below. `runs/base_2.rst` records the fold-in, the bench changes with
the faults each was seen failing on, and the baseline run B2.

The readout was then repaired (commit `b56c02a`). The windows of the L1As
taken in the last crossings before a loss of pairing are read to their end
from the words written before the loss, `EMPTY` and `L1ID_INVALID` of an
event come from the state in which its L1A's crossing was taken, and every
window is read with one `LATENCY` (interface section 4.1). The sign-off
configuration judges the `CONTROL` capture-reset bits as crossings into
two-flop synchronizers. The bench's `slip` and `ro_latency` runs gained the
cases that fail on the readout before the repair, and the interface states
the rules they need: the delay from the pins to the latency buffer, the
`LATENCY` a window takes, the end of the stream at a loss, and the rules of
sections 2.3 to 5.4 that a reader could not settle. `runs/readout_repair.rst`
records the faults, the cases and runs D1 to D3. Nothing of the earlier
layout is patched: the repaired design was laid out again from synthesis,
and no ECO or metal-change script was needed for it.

After the repair the core registers' mean clock arrival rose from B2's
2.301 ns to 2.422 ns at the slow corner (run D3). The clock stage was
mended at its cause (commit `0f02dcc`, `runs/core_clock.rst`): the tree
builder had put a large first cell on the readout tree beside the readout
multiplexer, and the core delay, chosen to meet the readout on a placement
estimate that put the 0.9 mm wire to the divider 0.19 ns too slow, took a
third cell. The balance is now judged with Metal4's wire values, the
readout tree's first cell is sized for the multiplexer, the divider's delay
cell, which made up for the estimate's error, is gone, and the core delay
is one delay cell and a buffer. The clock report on the routed layout now
fails when the core mean passes 2.301 ns at the slow corner or the readout
mean strays more than 0.10 ns from it at either corner (commit `e125ac2`);
it fails on D3's and B2's layouts. The layout was built again from
synthesis, and no ECO or metal-change script was needed.

The record run is K4, `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of commit `0bf15ec` with `build/` and `HOME` empty. It ended in
**SIGNOFF PASS** (29 checks passed, the lock check among them), and every
project check after the command passed, the clock report's limits and the
hand-off views check among them. Its figures are in `runs/signoff.csv` and
the base layer set's table above, and its layout equals that of run K3
(commit `e125ac2`) byte for byte. The commits after `0bf15ec` change
documents, run records and a diagnostic script outside make alone. Base
layer set 2 is not a release: its remaining layout measures come first.

The RTL was frozen at commit `6006ec4`. Release 1.2 changed it at the readout
system's request, as a metal revision, and release 2.0 changes it for power and
for its revision code, as a new set of base layers (see Releases). Release 2.1
left it as release 2.0's and carried its change as a patch in `eco/`
(commit `bb2ab38`). The die
is fixed at 2,322 um, set by the 84-pad ring, and held to the locked goal of
5,391,684 um2. The planned size is 21,795 cells, the count of the first
synthesis with the matrix window at its largest value of 7, in place of the
specification's 31,000 (plan section 4.4).

Release 2.1 is signed off. Its release run V6, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit `bb2ab38` with an empty
`build/` and an empty `HOME`, rebuilt release 2.0 (final DEF equal to run F9's),
patched it, and ended in **SIGNOFF PASS** for both configurations:
`cm_chip` (release 2.0) with 30 checks passed and `cm_chip_2_1` with 31,
the frozen check, the goals held to V5 and the record check among
them. Every project check passed on both layouts: the floorplan check (0xCB10
and 0xCB11), the spare check, the scan flush, the four-state reset check,
the equivalence of each final netlist with its RTL, the document check, the
pad currents, the timing comparison, the hold census, the hand-off views and,
on the patched layout, `make patch-nets` and `make mask-compare`. The
figures of release 2.1 come from run F11 and V6, those of release 2.0 from
runs F9, S2 and V5 (commit `3b42cd5`), as the tables name them.

Release 2.0 was signed off by its release run V5 (commit `3b42cd5`), which
ended in SIGNOFF PASS with every project check passed. Run V6 signed it off
again on the same layout. Its record (`runs/release_2_0.rst`) keeps runs F9,
F10, V4 and V5.

Closed:

- The specification (`doc/interface.rst`, with `SEU_SEEN`, `CHIP_ID` 0xCB20
  the rules of sections 4.2, 4.3 and 6 that base layer set 2's bench
  needed, and the readout's rules at a loss of pairing and a `LATENCY`
  write, each with its revision note), plan (`doc/plan.rst`, the patch table
  of release 2.1 in section 14.9 and the layout measures of base layer set 2
  in section 15), design review table (`doc/design_review.rst`, rows G1 to G5
  and M1 and M2 for release 2.0, E1 to E8 for release 2.1, N1 to N9 for plan
  section 15, W1 to W6 for the readout repair), integration notes (`doc/integration.rst`), pinout by
  pad (`doc/pinout.rst`) and the bus plans of both layouts
  (`doc/bus_plan.rst`; release 2.1's `doc/bus_plan_2_1.rst` at `bb2ab38`),
  held to their databases by `make doc-check`.
- The full RTL in `rtl/` with its 30 clock gates and the revision code, the
  reference model in `model/`, and the testbench `tb/cm_tb.sv`, whose twelve
  runs pass on the RTL and on the synthesized and final netlists from random
  starts and from all ones. With release 2.1's patch folded in, they check
  `SEU_SEEN` in every event of every run. Base layer set 2's bench checks
  `L1ID_INVALID` exactly, accounts for every L1A by its event or its drop,
  judges the first event after a readout reset from both ends of the reset's
  end, sweeps a parity error over the header load, covers review finding
  E7, and prints the latency of each bus phase. Four faults that the earlier
  bench passed fail it (runs P1). The readout repair's cases in `slip` and
  `ro_latency` check the events of L1As taken just before a loss of pairing
  and of windows read across a `LATENCY` write, and fail on the readout
  before the repair (runs P2). `make bench` takes 12 s for the twelve runs.
- The mutant bars: 26 of 30 and 20 of 20 in control for release 2.0's RTL,
  for release 2.1's, and for base layer set 2's (run B2, and runs D3 and
  K4 with the repaired readout).
- Constraints for the `func` and `shift` modes in `constraints/`; the clock
  gates' enables are timed in both modes at every corner without an
  exception.
- The flow from synthesis to a routed, sealed and filled GDS: scan (eight
  chains of 515 or 516 flops, flushed in simulation through every gate),
  the clock trees of plan section 2.4 with the gates at the leaves and the
  core delay balanced against the readout on Metal4's wire values, the
  clock report's limits on the core mean and the readout against it, repair
  one corner a session, a hold ECO on the routed layout with the fast corner
  repaired twice, equivalence of the final
  netlist to the RTL with the gate copies folded back, and density fill.
- Power: the breakdown by group, unit and register bank (`make
  power-breakdown`, `make bank-activity`), and the measures of plan section
  9.5, which take the chip from 61.1 to 34.3 mW.
- Release 2.1 in the ECO form (commit `bb2ab38`): the patches in `eco/`, the
  check of the base against run F9, the patch table, the metal-revision stage with its nets held
  to Metal2 and Metal3, the local fill, the mask comparison, the frozen table
  and its own sign-off configuration, and `make signoff` signing off both
  releases.
- The hand-off views (`make views`): GDS, LEF abstract, Liberty at three
  corners, netlist, SPEF of each corner and the SDC of each mode, each checked
  against the layout or the sign-off run (`doc/integration.rst`, section 10),
  for both layouts.
- Spare cells for metal-only changes: 37 clusters of 16 cells in release 2.0,
  with the spare flops' clocks tied (plan section 14), 585 left after release
  2.1; 36 clusters in base layer set 2 (runs B2, D3 and K4).

Open:

- Four mutants of the draw survive, within the bar, in the RTL of releases
  2.0 and 2.1 and of base layer set 2 alike. Three remove the resets of `tmaj`, `latency_copy2`
  and `tcap_reset_q`, registers that the clock loads while their domain is in
  reset, and one holds the aligner's load gate open after a reset, for loads
  that no reader takes. By a reading of the RTL no pin shows them after a
  reset of the four core cycles that the specification asks for. The sign-off
  command did not prove them harmless (`runs/release_2_0.rst`, section 11).
- Release 2.1 changes Via3 and Metal4 as well as Via1 to Metal3, only because
  the spare flop's tie net had a 10 um Metal4 jog in the base that a net
  routed again loses. The router also moved two neighbours of spare pins by
  one track (`runs/release_2_1.rst`, section 4). Four spare tie nets of base
  layer set 2's baseline have such a jog (plan section 15, L9).
- After release 2.1, the free NAND2, AND-OR-invert and buffer spares leave
  cells up to 244, 239 and 239 um away, beyond the 200 um of plan section 14.3.
  In base layer set 2's baseline every type reaches within 174 um (172 um in
  runs D3 and K4), and 334 to 341 um with one cluster's type used up (plan section
  15, L8).
- Review findings of release 2.1 without a covering run: an injection that
  meets the correction of an upset (E3) and an upset cleared one core cycle
  after it was set (E4) cannot be made at the pins.
- Testbench limits that the pins set (`runs/base_2.rst`, section 2): `SEU_SEEN`
  counting that starts a cycle late after a readout reset passes, since
  `seu_flag` changes only through SPI frames about 3.3 us apart and the end
  of the reset is itself a frame; the header-load sweep with a parity error
  tests the same formatter logic as the TMR sweep, since the formatter sees
  only `seu_flag`; `L1ID_INVALID` after the one `CONTROL` write whose order
  interface section 6 leaves free is checked only for agreement among the
  events after it.
- The simulator takes the new value on paths from `clk_core` registers to
  `clk_out` registers at a rising `clk_out` edge, where the silicon, with
  hold met, takes it one `clk_out` cycle later. This affects `seu_flag`,
  which is loaded from `ERRORS` at rising `clk_rd` edges, so at an edge where
  both load the simulator passes a change of `ERRORS` at once, where
  interface section 5.2 gives one or two core cycles, and the release of the
  readout and trigger resets (interface section 6 names this case). The bench judges these at the pins in the simulator's order,
  and the sign-off timing covers the silicon's.
- Plan section 4.3's worst latency of 17 core cycles (16 + *t*, rounded up)
  cannot show in simulation without delays, which gives 15 and 16.
- The core clock's mean arrival is 2.165 ns at the slow corner in run K4,
  within the 2.301 ns of B2 that the clock report holds it to, but above
  the 2.0 ns asked for release 2.0. The readout registers arrive 0.046 ns
  after the core registers at the slow corner and 0.031 ns before them at
  the fast corner. Plan section 15's L2 (abutting sites), L3 and L4 are not
  taken. The core delay's target rests on runs K1 and K2, and the fast
  corner is not judged when it is chosen (`runs/core_clock.rst`, section
  5). The divider's lead in `shift` is 1.376 ns against sign-off's 1.5 ns
  (1.261 ns in D3).
- The gated registers arrive about 0.3 ns after the free ones, since the
  tree builder puts an inverter pair behind each gate copy, where plan
  section 2.4 says that no tree stands behind a gate; neither was changed.
- The hand-off views check compares the worst hold slack of each input clock
  outright, which takes an input that sign-off lists under another start as
  exact. It failed on B2's layout for `dbus_bcr` (`runs/base_2.rst`, section
  3) and passes on D3's and K4's. The comparison was not changed.
- Testbench limits at a loss of pairing (`runs/readout_repair.rst`, section
  4): the interface bounds the loss at the readout only by its cause, so an
  L1A within about five crossings before a loss may be counted or ignored,
  and at `LATENCY` 0 a window's last crossing may come before or after the
  loss. The bench checks every event that is sent exactly, and passes a chip
  that ignored all such L1As. Not run: the `LATENCY` kept across a dropped
  or ignored L1A, a readout reset or a loss; the exact edge at which a new
  `LATENCY` applies; a frame whose last read meets the flush (review row
  W5); an L1A in the BCR crossing that pairs again after a `DFRAME` (W4).
- The reset value of `BUSY_SEEN` cannot be seen at the pins, since `ro_busy`
  is asserted in the first cycle after every reset.
- The pad DC current limit of 155 mA is an estimate from the technology LEF,
  since the kit gives none for its pad cells, and the SRAM hold figures rest
  on the kit's only fast SRAM view, at -55 C.
- The specification gives no L1A rate, so the derandomizer's depth is derived
  for the 100 kHz usual at the LHC (plan section 5.4).

## Building and checking

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage and mutants, which end in SIGNOFF PARTIAL, since the layout checks
are left to `make signoff`), the testbench with the hand-over assertion, the flow through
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
| `make signoff` | main's design from a clean checkout: synthesis, layout, the sign-off command with `signoff/cm_chip.toml`, and the project's checks on the layout (outside CI); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make final` | the final DEF and GDS with seal ring and fill |
| `make patch`, `make patch-final` | a metal revision: the patch table of `PATCH_SOURCE` on a routed base (main's final layout by default), the rerouted nets (on Metal2 and Metal3 with `PATCH_ROUTE_LAYERS=tools/eco_route_patch.tcl`), and its DEF and GDS with the metal fill redrawn where the routing changed |
| `make patch-nets`, `make patch-picture` | the nets that differ from the base with their route lengths, and their match with a frozen table's exceptions (`PATCH_FROZEN`); the patched cells and nets over the layout |
| `make revision-trial` | turns bit 0 of the revision code on the final layout, as a patch that is not released, and compares its masks with the base's |
| `make mask-compare` | layer-by-layer XOR of two GDS files; fails when a layer below Metal1 differs |
| `make power-breakdown`, `make bank-activity` | a sign-off run's power by group, unit and cell kind; each register bank's share of loading edges on the RTL's workload run |
| `make flow-timing`, `make timing-compare` | the flow's timing of every endpoint, one corner a session, from OpenROAD's extraction of the final layout, and its worst path of each class against the last sign-off run |
| `make spare-check` | spares by type and region, their ties (flop clocks included) and open outputs, and the distance from every standard cell to the nearest spare of each type, on the final DEF (run by `make signoff`); `make spare-check-self-test` plants faults in copies of the DEF |
| `make spare-picture` | the spare clusters over the placed cells (`runs/spare_cells.png`) |
| `make hold-census` | hold misses without the hold cells, and the hold cells that a miss needs, by class |
| `make clock-report CLOCK_STAGE=final` | clock arrivals by domain at the slow and fast corners, and the core registers by gate and unit with the earliest and latest and the gate each sits behind; fails when the core mean passes 2.301 ns at the slow corner or the readout mean is more than 0.10 ns from it (run by `make signoff`) |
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
| `make equivalence` | proves the placed netlist equal to the RTL (`make signoff`: the final netlist, with the clock gate copies folded back into their gates) |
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
| `signoff/` | the sign-off configuration of the chip, the locked limits and the pending list |
| `doc/` | specification, plan, review, integration notes and pinout |
| `runs/` | records of the runs that decided something |
