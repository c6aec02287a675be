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

![Placed die](runs/first_placement.png)

The picture is the placed die of the first full-size placement (pads, the six
SRAMs in three slices, standard cells in red).

## Targets and results

Figures are from commit `3b80a1e` and later runs named in the last column.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 160.32 MHz (6.2375 ns) | setup slack +0.88 ns at placement, ideal clocks, slow corner | `runs/first_placement.rst` |
| Throughput | one crossing per 4 core cycles | 4 | bench `workload` |
| Hit capture to first candidate beat | at most 20 core cycles | 15 (RTL) | bench `workload` |
| Latency spread within a run | 0 | 0 (RTL) | bench `workload` |
| Cells | about 31,000, at most 62,000 | 21,795 at first synthesis | `runs/first_synthesis.rst` |
| Matrix window | ±5 to ±7 | ±7 | `runs/first_synthesis.rst` |
| Die | square, larger of 56% utilization and the 84-pad ring | 2,322 um, set by the ring (2,259 um by utilization) | `runs/first_placement.rst` |
| Utilization | 56% sets the die | 52.6% at placement | `runs/first_placement.rst` |
| Global-route overflow at placement | none | none | `runs/first_placement.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `make mutants` |
| Static IR drop | 3% per rail | not yet measured | |
| Timing with OCV, slow and fast corners | no negative slack | not yet signed off | |

## Status

Closed:

- The specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review
  table (`doc/design_review.rst`), integration notes and pinout by pad.
- The full RTL in `rtl/`, the reference model in `model/`, and the testbench
  `tb/cm_tb.sv`, whose eleven runs pass on the RTL.
- Constraints for the `func` and `shift` modes in `constraints/`, which pass the
  sign-off command's early checks on the placed design.
- The flow through placement on the designed floorplan, with pad ring, SRAM
  slices and power grid, and the equivalence of the placed netlist to the RTL.

Open (each listed in `signoff/pending` where the sign-off command judges it):

- Clock tree, routing, GDS with seal ring and fill, and the whole sign-off run.
- Scan insertion and the chain flush simulation.
- Coverage and RTL freeze.
- Two mutants survive: one is a race that zero-delay simulation cannot show,
  and the other removes a reset from a register that reloads its reset value
  one clock later.

The design is not signed off.

## Building and checking

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench and
mutants), the flow through placement, the floorplan check, the early constraint
checks on the placed DEF, and the equivalence check. `.ci/run` calls it.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD and Python 3. The
synthesis, layout, simulation and equivalence tools and the steps each runs are
given in `tools/README.rst`. `build/` holds every product, and no product is
committed.

| Target | What it does |
| --- | --- |
| `make bench` | sign-off function checks on the RTL |
| `make mutants` | the sign-off mutant check |
| `make synth` | synthesis to `build/flow/synth/cm_chip.v` |
| `make place` | floorplan, pad ring, grid and placement; `build/flow/place/cm_chip.def` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make eqcheck` | proves the placed netlist equal to the RTL |
| `make pinout` | writes `doc/pinout.rst` from the DEF |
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
