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

The picture is the routed die of runs F3 to F5 (`make final-picture`): the pad
ring with its bond pads, the six SRAMs in three slices (doublet south-west,
triplet north-east, candidates and BCID south-east), the standard cells and
the signal routing on Metal2 to Metal5. The supply grid, Metal1 and the fill
are hidden.

## Targets and results

The figures come from sign-off run F5 (`runs/fill_signoff.rst`), a whole run
of the sign-off command at commit `92e6f99` on the layout of run F3 with the
final fill, and from the runs named in the last column. `runs/signoff.csv`
holds F5's figures, which later runs are held to.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 160.32 MHz, no negative slack | +0.323 ns worst (a triplet input pin path) | F5 sign-off |
| Hold at fast 1.32 V -40 C, both modes | no negative slack | +0.033 ns worst (a scan shift path) | F5 sign-off |
| Throughput | one crossing per 4 core cycles | 4 | bench `workload` |
| Hit capture to first candidate beat | at most 20 core cycles | 15 on the RTL and on the final netlist | bench, F5 gate simulation |
| Latency spread within a run | 0 | 0 on the RTL and on the final netlist | bench, F5 gate simulation |
| Cells | about 31,000, at most 62,000 (planned size 21,795 since the first synthesis) | 21,777 at synthesis, 30,130 placed, as sign-off counts them | F5 sign-off |
| Matrix window | +-5 to +-7 | +-7 | `runs/first_synthesis.rst` |
| Die | square, larger of 56% utilization and the 84-pad ring | 2,322 um, set by the ring (2,307 um by utilization) | `make die-size` |
| Static IR drop | 3% per rail | 0.79% worst | F5 sign-off |
| Supply pad current | DC limit of each pad | 18.1 mA worst against 155 mA (estimated limit) | `make pad-em` on F5 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met, no router marker | F5 sign-off |
| DRC with seal ring and fill | no marker | no counted marker (the 861 Pad.fR markers where the kit's bond pad meets its I/O cell are noted, not counted) | F5 sign-off |
| Density | the kit's rules | Activ 40.5%, GatPoly 18.5%, Metal1 to Metal5 47.0 to 54.8% of the die, every 800 um window within its bounds | F5 sign-off |
| LVS | no error | 22 of 22 items pass | F5 sign-off |
| Power on the workload | none | 59.9 mW, pads included | F5 sign-off |
| Coverage | 90% of lines and branches | 99.07% and 98.95% | `make ci`, F5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `make ci`, F5 |

## Status

The RTL is frozen at commit `6006ec4`. The die is fixed at 2,322 um, set by
the 84-pad ring, since the scan netlist's cells and the SRAMs need a die of
2,307 um at 56% utilization.

The planned size is 21,795 cells, the count of the first synthesis with the
matrix window at its largest value of 7, in place of the specification's
31,000. No logic was added or removed to approach that figure, and the die is
unchanged, because the pad ring sets it. The plan (`doc/plan.rst`) gives the
count by unit and where it parts from the estimate in section 4.4, and derives
the derandomizer's depth and BUSY threshold in section 5.4.

Run F5, at commit `92e6f99`, ended in **SIGNOFF PASS**: every check of the
sign-off command passed in both modes (`func`, `shift`) at the three corners,
DRC with the seal ring and fill and LVS included, and `signoff/pending` is
empty. The later commits change no layout: they run the scan flush in the
project's simulator, make the `resets` run check `L1ID_INVALID` after a chip
reset (judged by a partial run of bench, coverage, gate simulation and
mutants, with F5's figures), and update these records. After them the
specification settles one write that ends a readout reset and resets another
domain, the `resets` run tests it at both `clk_out` phases, and a testbench
assertion checks the stage-s8 hand-over on the RTL (`make handover`). A partial
run of lock, design, bench, coverage and mutants passed with 99.07% of lines,
98.95% of branches, 29 of 30 mutants and 19 of 20 in control, the `paired_q`
mutant now caught by `resets`. Gate simulation passed on the synthesized
netlist, and was not run on the final one, which was not rebuilt.

Closed:

- The specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review
  table (`doc/design_review.rst`), integration notes, pinout by pad
  (`doc/pinout.rst`) and bus plan (`doc/bus_plan.rst`).
- The full RTL in `rtl/`, the reference model in `model/`, and the testbench
  `tb/cm_tb.sv`, whose eleven runs pass on the RTL and on the synthesized and
  final netlists from random starts.
- Constraints for the `func` and `shift` modes in `constraints/`.
- The flow from synthesis to a routed, sealed and filled GDS, with scan
  (eight chains of 509 or 510 flops, flushed in simulation), a designed clock
  tree, equivalence of the placed netlist to the RTL, and density fill that
  meets the kit's rules.

Open:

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
  phase.
- The bus plan's slack comes from the layout tool's timer with the flow's
  parasitics on the F3 layout, which gives -0.290 ns on the triplet pin bus
  where sign-off gives +0.323 ns on the same layout with its own extraction.
- The pad DC current limit of 155 mA is an estimate from the technology LEF,
  since the kit gives none for its pad cells.
- The kit's antenna deck with the diode credit removed found no marker on the
  GDS of run F4 (a run of the kit's deck, not of the sign-off command); it
  was not repeated on F5, whose fill adds no metal that joins a gate.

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
