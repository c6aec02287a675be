.. ----------------------------------------------------------------------------
.. release_2_0.rst : new base layers for power
.. ----------------------------------------------------------------------------

================
Release 2.0 runs
================

Release 2.0 is a new set of base layers with the function of release 1.2, a
new revision code, and less power. The pads, outline, floorplan, clocks,
modes, constraints and locked limits are those of release 1.2. The RTL takes
30 clock gates (plan section 4.5), the latency buffer reads its SRAMs only
around an L1A (plan section 5.3), and ``CHIP_ID`` reads 0xCB10 from a
metal-programmable revision code (plan section 14.7). The layout ties the spare
flops' clocks, puts the gates at the leaves of the clock trees and the readout
root amid its sinks (plan section 2.4).

1. Where the power goes
=======================

``make power-breakdown`` splits a sign-off run's power at the typical corner
into the groups below, for release 1.2 (run M2, whose layout F8 and V3
rebuilt) and for release 2.0 (run F9). The clock network includes the clock
gates, 878 cells in release 2.0 that draw 2.86 mW.

.. table:: Power on the sustained workload by group (mW), typical corner

   ===================  ===========  ===========  ========
   Group                Release 1.2  Release 2.0  Change
   ===================  ===========  ===========  ========
   Clock network        8.25         8.44         +0.18
   Register clock pins  20.54        4.69         -15.85
   Register data        0.61         0.64         +0.03
   Logic                2.14         1.32         -0.82
   SRAMs                16.27        5.86         -10.41
   Pads                 13.31        13.31        0.00
   Total                61.11        34.26        -26.85
   ===================  ===========  ===========  ========

The core draws 20.9 mW against 47.8 mW, 56% less. By unit, the latency buffer
falls from 20.89 to 8.31 mW, the derandomizer from 5.67 to 0.79, the register
file from 3.16 to 0.44 and the alignment from 3.19 to 1.44 mW. The clock tree
above the leaves draws 4.07 mW (3.64 in release 1.2), with the gates' 878
clock pins among its sinks. The whole tables of both runs are printed by
``make power-breakdown`` with ``POWER_RUN`` set to the run's folder.

2. Gain of each measure
=======================

The estimates are those of plan section 9.5, made from release 1.2's tables
before the layout. The results are taken from the breakdowns of M2 and F9.

.. table:: Power measures, estimated and obtained (mW)

   ==============================================  =========  ========
   Measure                                         Estimate   Obtained
   ==============================================  =========  ========
   Register clock pins behind the gates            18.9       15.85
   Gates' own clock pins                           about -3   -2.86
   Leaves and tree, gated and rebuilt              in gates   +2.67
   Latency buffer reads only around an L1A         about 7    10.36
   Spare flop clocks tied                          0.7        in pins
   Logic without the enable multiplexers           none       0.82
   Total                                           about 24   26.85
   ==============================================  =========  ========

The register clock pins fell by 15.85 mW against the 18.9 mW estimated from
release 1.2's banks, and the latency buffer's SRAMs by 10.36 mW against about
7. The tree without the gates draws 5.58 mW against release 1.2's 8.25 mW, and
the 878 gates bring the clock network to 8.44 mW.

3. Clock trees
==============

``make clock-report CLOCK_STAGE=final`` on the routed layout, with the final
extraction of each RC corner, gives the arrivals below.

.. table:: Mean clock arrivals of release 2.0, run F9 (ns)

   =========  ==================  =====  =====  ==========  ==========
   Clock      Sinks               Slow   Fast   Skew slow   Skew fast
   =========  ==================  =====  =====  ==========  ==========
   clk_core   1,971 registers     2.305  1.019  1.892       0.830
   clk_rd     1,593 registers     2.361  0.991  0.711       0.287
   clk_rd     6 SRAMs             2.027  0.855  0.191       0.077
   dbus_clk   240 registers       1.278  0.534  0.422       0.182
   tbus_clk   237 registers       1.560  0.646  0.400       0.170
   spi_sclk   67 registers        1.170  0.494  0.006       0.006
   =========  ==================  =====  =====  ==========  ==========

The readout registers arrive 56 ps after the core registers at the slow corner
and 28 ps before them at the fast corner, within the 0.10 ns that the release
asked for. The core mean at the slow corner is 2.305 ns against 2.725 ns in
release 1.1 and 1.2, but above the 2.0 ns target. The free registers arrive up
to a gate's delay earlier than the gated ones on the same leaf.

The core clock's skew of 1.892 ns (slow) and 0.830 ns (fast) is set by one
sink, the divider ``div_q``. It takes ``clk_core`` from the buffer at the pad
through a delay cell of its own, so that the readout tree can start early
(plan 2.4), and it arrives at 0.762 ns (slow). The other 1,970
core registers span 0.633 ns (slow) and 0.253 ns (fast). The table splits them
as ``make clock-report CLOCK_STAGE=final`` lists them on run F9's database,
with each register's clock traced back to the pad (``scripts/clock_report.tcl``
of commit ``26d1ef8``).

.. table:: Core clock sinks by group, run F9 (ns)

   ==========================  =====  ==========  ==========  ==========  ==========
   Sinks                       Count  Slow min    Slow max    Fast min    Fast max
   ==========================  =====  ==========  ==========  ==========  ==========
   Divider ``div_q``           1      0.762       0.762       0.316       0.316
   Free registers, the rest    140    2.021       2.070       0.892       0.920
   Registers behind a gate     1,830  2.242       2.654       0.988       1.145
   ==========================  =====  ==========  ==========  ==========  ==========

The free registers sit nine cells behind the pad on the tree's leaves and agree
within 49 ps, so the tree itself is balanced over the three slices. Every gated
register arrives at least 0.17 ns after them (slow), the delay of the gate
and of the buffer that the layout put behind it. The latest are registers
behind a gate copy whose four loads lie far apart: the hand-over registers
``hand_c[19]`` to ``hand_c[21]`` and ``hand_t[48]`` behind copy 25 of
``u_cg_hand`` (2.650 to 2.654 ns), which lie up to 280 um from the copy, and
the matrix's result registers behind ``u_cg_result`` (2.609 ns), a gate that
was not copied and drives a buffer tree of its own. No test-capture register
is among the earliest or the latest. Each unit with gates spans 0.28 to 0.62 ns
(slow) from its free to its gated registers, and no unit stands apart by its
distance from the root. The next tree can therefore gain most by placing each gate copy
amid its loads and by giving the divider's early branch its own name in the
arrival figures, since it is early by design.

The core tree waits for the readout tree, so the core mean is the readout
path's: 0.29 ns in the pad, 0.19 ns in the divider's clock buffer, 0.35 ns in
the divider's delay cell, 0.36 ns in the divider and 0.22 ns in the readout
multiplexer, 1.4 ns in all, ahead of a readout tree over every SRAM slice. The
runs below tried to shorten it. All figures are the clock report on the tree
stage's own database with the placement estimate, at the slow corner.

.. table:: Clock tree runs, core and readout mean at the slow corner

   ===  ===========================================================  =======  =======
   Run  Change                                                       Core     Readout
   ===  ===========================================================  =======  =======
   T1   each gate with a tree of its own behind it, and its clock    3.17     2.97
        pin moved up the tree to the net that balances its
        registers
   T2   T1 with the readout tree's skew on purpose limited to        3.20     3.07
        0.2 ns
   T3   each gate copied for every four registers at the leaves;     3.64     3.38
        the free registers delayed to the gated ones
   T4   T3 with the divider, its toggle and the readout mux at the   2.65     2.72
        centre of the readout sinks, and the divider's scan load
        behind a cell beside it
   T5   T4 without the delays of the free registers, and the reset   2.37     2.47
        trees held through the setup session's repair
   F9   T5 routed, with the final extraction                         2.305    2.361
   ===  ===========================================================  =======  =======

T1 and T2 left the gated registers up to a gate and a subtree after the free
ones, since the nets near the root fill up with gates at the kit's fanout limit
of 8. T3 put every gate at a leaf and delayed the free registers to the gated
ones, which made every tree later. T4 moved the readout root to the centre of
its sinks, with the divider's scan load behind a delay cell beside it: a first
try without that cell left the divider driving its load over a millimetre of
wire (1.06 ns). T5 dropped the free registers' delays, and hold repair covers
the gate's delay instead. The target of 2.0 ns
stays open: the readout path ahead of its tree takes 1.4 ns, and a tree that
reaches all three slices from the middle takes about 0.9 ns more. It is listed
in the README.

The tree holds 2,208 inverters and 224 buffers besides the 878 gates and the
four clock multiplexers, and draws 5.58 mW without the gates.

4. The gates
============

The RTL's 30 gates (plan section 4.5) hold 3,478 of the 4,108 registers. The
layout copies each gate for every four of its registers, 848 copies in all, at
the centre of their registers, with buffers of their own on the enable and
test enable. The equivalence check with the RTL folds the copies back into
their gates after it checks that each takes its gate's enable, test enable and
clock root.

The review of the plan (``doc/design_review.rst``, row G1) found that a gate
passes the first edge after a reset whatever its enable, which flipped the
hand-over toggles once after each reset; ``make handover`` failed on it in
every run. The toggles run free with their own load condition since commit
``db80636``.

5. Hold cells
=============

``make hold-census`` on F9 counts 668 hold and ECO cells (1,127 in release 1.2)
by the misses that need them.

.. table:: Hold and ECO cells by class

   ======================  ===========  ===========
   Class                   Release 1.2  Release 2.0
   ======================  ===========  ===========
   Bus pins                246          269
   Test capture            624          189
   SRAM pins               44           98
   Scan shift              104          25
   Other                   68           35
   No miss needs it        41           52
   Total                   1,127        668
   ======================  ===========  ===========

The test-capture paths from the bus and SPI registers, which the tester clocks
ahead of the core delay, need fewer cells since the core delay is two cells
(0.92 ns) rather than three (1.35 ns).

6. Revision code trial
======================

``make revision-trial`` moves bit 0 of the revision code to its tie-high
neighbour on F9's routed database and routes the touched nets, which is not
released. The patch moved one load and routed 3 nets (the new bit net of
6.6 um, the old one of 4.3 um, and a neighbour that the router took up again
at the same length); the router left no violation and no antenna. The
floorplan check reads 0x11 on the trial's DEF, and ``make mask-compare``
finds these layers different from release 2.0::

    Metal2.drawing   10/0   mask  1.623 um2  3 polygons  differs
    Metal2.filler    10/22  fill  8.000 um2  8 polygons  differs
    Via1.drawing     19/0   mask  0.072 um2  2 polygons  differs
    Via2.drawing     29/0   mask  0.144 um2  4 polygons  differs
    Metal3.drawing   30/0   mask  0.543 um2  2 polygons  differs
    Metal3.filler    30/22  fill  1.000 um2  1 polygons  differs
    58 layers compared, 6 differ
    mask_compare: PASS no front-end layer differs

A bit takes four masks (Via1, Metal2, Via2, Metal3) in this trial, since the
router went up to Metal3 for 5.5 um of the 6.6 um.

7. Vectors of ``regs`` and ``seu``
==================================

The testbench and nine of its vector files were locked for runs F9 to V4. The
vectors of ``regs`` and ``seu`` change only in the value that an SPI read of
``CHIP_ID`` expects, from 0xCB02 to 0xCB10, four reads in ``regs`` and two in
``seu``::

    -3000005cbfb20000000000000000000cb02ffff000a
    +3000005cbfb20000000000000000000cb10ffff000a
    -3000b8e6a2320008000123400000000cb02ffff000a
    +3000b8e6a2320008000123400000000cb10ffff000a
    -3000bc4193b20000000000000000000cb02ffff000a
    +3000bc4193b20000000000000000000cb10ffff000a
    -3000ee95ba320004000000000000000cb02ffff000a
    +3000ee95ba320004000000000000000cb10ffff000a
    -3000516968b2000c000000000000000cb02ffff000a
    +3000516968b2000c000000000000000cb10ffff000a
    -300054c45a320000000000000000000cb02ffff000a
    +300054c45a320000000000000000000cb10ffff000a

8. Sign-off runs
================

Run F9 is ``make signoff SIGNOFF_FLAGS=--record`` on the work tree of commit
``6f8f23b``, on eight cores. The sign-off command ended in SIGNOFF OPEN: 28
checks passed, and the one open check is the mutant bar over all modules,
which stands in ``signoff/pending``::

    PASS  slack        42 of 42 items passed, 149 s
    PASS  gatesim      22 of 22 items passed, 737 s
    PASS  ir           2 of 2 items passed, 1828 s
    OPEN  mutants      1 of 2 items passed, 2512 s
    PASS  lvs          22 of 22 items passed, 3226 s
    PASS  drc          3 of 3 items passed, 4995 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN cm_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

It ran the kit's DRC deck with its extra rules and found no counted marker
(the 861 Pad.fR markers where the kit's bond pad meets its I/O cell are
noted, not counted), and wrote its figures to ``runs/signoff.csv``. Every
project check that ``make signoff`` runs after the command passed, and the
target ended clean::

    check_floorplan: all passed
    spare_check: PASS 37 clusters, 592 spare cells, worst distance 179 um (sg13g2_mux2_1) within 200 um
    scan_flush: PASS 8 chains, 4108 scan flops, 642 cycles at 50 ns
    xcheck netlist: exit 0 after 1 s
    Verdict: EQUIVALENT (exit 0)
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS

The mutant draw over all modules caught 25 of 30 (the bar is 26), and 19 of
20 in control logic. The survivors over all modules are the ``running``
register of ``u_align``'s load gate inverted, which after a reset keeps the
gate open, so that the aligned hits load in every cycle; both readers (the
declustering stage and the latency buffer's slots) take them in the cycle
after a crossing's load, when they still hold that load's value, so by a
reading of the RTL no output changes after a reset, and the command's search
for an output that the change reaches (``mutants/proofs/spread5.log``) did
not end within its time limit; the lost resets of ``tmaj`` and
``latency_copy2``, registers that load before any use; ``div_q`` inverted at
the readout multiplexer, which inverts ``clk_rd`` and ``clk_out`` together;
and the lost reset of ``tcap_reset_q``, a survivor of earlier releases. In
control logic ``accept`` held at 1 inside the event queue's gate survives: it
writes only entries behind a gate that the same ``accept`` opens. The
testbench was locked for these runs, so none could take a better test then
(section 11 gives the tests that followed).

Run F10 is the same target with ``--record`` from a clean clone of commit
``6f8f23b`` with an empty build folder and an empty ``HOME``, on cores of its
own. Its synthesized netlist and final DEF equal F9's byte for byte, it ended
in the same verdict, with the kit's extra DRC rules, and wrote the same
``runs/signoff.csv``. Every project check after the command passed, and the
target ended clean after 100 minutes::

    PASS  lvs          22 of 22 items passed, 3159 s
    PASS  drc          3 of 3 items passed, 4729 s
    SIGNOFF OPEN cm_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Run V4 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``88abc50``, which holds F9's figures in ``runs/signoff.csv``, with an
empty build folder and an empty ``HOME``. Its final DEF equals F9's byte for
byte. The release form takes no pending row, so the sign-off command ended in
SIGNOFF FAIL on the mutant bar alone, with the record check passed: every
figure equals F9's::

    FAIL  mutants      1 of 2 items passed, 2244 s
    PASS  lvs          22 of 22 items passed, 2854 s
    PASS  drc          3 of 3 items passed, 3343 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cm_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every project check that ``make signoff`` runs after the command passed (the
floorplan and spare checks, the scan flush, the four-state reset check, the
equivalence with the RTL, the document check, the pad currents, the timing
comparison, the hold census and the hand-off views), and make ended with the
command's failure after 75 minutes. Release 2.0 was therefore not signed off
at commit ``88abc50``. Section 11 adds the tests that the survivors ask for,
and run V5 signs off the same layout.

9. Release 2.0 against release 1.2
==================================

Release 1.2's figures are those of run M2, whose layout F8 and V3 rebuilt,
and release 2.0's those of run F9. Cells are the logic instances of the final
netlist (the views check's count), and the area is that of the placed
standard cells.

.. table:: Release 2.0 against release 1.2

   ====================================  ===============  ===============
   Figure                                Release 1.2      Release 2.0
   ====================================  ===============  ===============
   Setup, ``func``, slow corner          +0.670 ns        +1.133 ns
   Hold, ``func``, fast corner           +0.022 ns        +0.021 ns
   Setup, ``shift``, slow corner         +33.07 ns        +31.79 ns
   Hold, ``shift``, fast corner          +0.016 ns        +0.017 ns
   Power, total                          61.11 mW         34.26 mW
   Power, core (pads aside)              47.80 mW         20.95 mW
   Power, clock network                  8.25 mW          8.44 mW
   Power, register clock pins            20.54 mW         4.69 mW
   Power, SRAMs                          16.27 mW         5.86 mW
   Static IR drop, worst rail            0.82%            0.36%
   Cells synthesized                     21,778           19,225
   Logic instances, final netlist        28,555           27,971
   Standard-cell area                    480,041 um2      498,526 um2
   Utilization after the hold ECO        56.8%            57.5%
   Wire length                           1,702.0 mm       1,726.7 mm
   Hold and ECO cells                    1,127            668
   Clock gates                           none             30 and 848 copies
   Core mean clock arrival, slow         2.725 ns         2.305 ns
   Spare cells, clusters                 531 of 540, 36   592, 37
   Spare reach, every type               263 um worst     179 um worst
   ====================================  ===============  ===============

Release 1.2's spare reach counts the nine spares that its patch took.

10. Antenna deck by hand
========================

The kit's antenna deck with the credit for diodes removed (``signoff help
closing``) was run by hand on run F9's final GDS (``klayout -b -r strict.drc``,
18 minutes, after runs F10 and V4 had ended) and found no marker in any of its
31 rules, as on releases 1.1 and 1.2.

11. Tests for the survivors and sign-off
========================================

The testbench was open again after run V4, so each survivor of run F9's draw
was taken back to the specification: what does a pin show that the change
alters? The layout does not change, and neither do the RTL and the draw.

.. table:: Survivors of run F9's draw and their tests

   ======  ====================================  ==========================================  ===============
   Number  Change                                Pin and cycle                               Now
   ======  ====================================  ==========================================  ===============
   17      ``div_q`` inverted at the readout     ``clk_out`` high in reset, and its rising   caught, every
           multiplexer                           edges one core cycle off (interface 1)      run
   94      ``accept`` held at 1 for the event    the L1 ID of the oldest waiting event when  caught,
           queue's L1 ID (control logic)         pairing is lost with 64 events waiting      ``queue_loss``
   5       ``running`` of the aligner's load     none (below)                                survives
           gate inverted
   11      ``tmaj`` never reset                  none (below)                                survives
   15      ``tcap_reset_q`` never reset          none (below)                                survives
   27      ``latency_copy2`` never reset         none (below)                                survives
   ======  ====================================  ==========================================  ===============

Interface 1 said only that the end of ``rst_n`` sets the phase of
``clk_out``, and every receiver check of the testbench samples on ``clk_out``
itself, so an inverted readout clock passed every run. Interface 1 now states
the phase, with a revision note: ``clk_out`` is low in reset and rises first
with the third rising edge of ``clk_core`` after ``rst_n`` rises, then with
every second edge. The testbench checks it a quarter period after every edge of
``clk_core`` from each chip reset on. The latency from hits to candidates is
not a single count over all runs, since it follows the bus phases found at
pairing (15 or 16 core cycles at ``ALIGN`` and ``READ_DELAY`` 0 in these runs).
Interface 3.3 states it as the same for every crossing while paired, which the
bench already checks.

The event queue keeps an entry's L1 ID until its header has been sent, and
with 64 events waiting the next free entry is the oldest one. The gate of
the queue also opens in every cycle while unpaired, so the reading of section
8 missed this case. No run lost pairing with the derandomizer full. The new
run ``queue_loss`` does so three times, the first between the last word read
of one event and the header of the next. It also resets the chip with ``rst_n`` in mid-traffic, after
``CONTROL``, ``LATENCY`` and seven CFG registers were written away from their
reset values and a TMR upset had set ``seu_flag``, with every output checked
through the reset and the registers read back at their reset values.

Three of the four survivors change a register that the clock loads while its
domain is in reset, and the fourth keeps a gate open whose extra loads no
reader takes. By a reading of the RTL, no pin shows any of them after a reset
of four core cycles or more (interface 1):

- ``tmaj``, ``latency_copy2``: their clock gates stay open while the domain is
  in reset. ``tmaj`` loads the majority of the declustered hits, which the
  reset holds at zero, and ``latency_copy2`` loads the vote of the other two
  copies, which hold ``LATENCY``'s reset value. Both hold their reset values
  from the first core edge in reset on. The command's proof found no
  difference in 8 frames and its search for an output hit its limit
  (``tmaj``), or found one from a start of zeros without a reset
  (``latency_copy2``, ``mutants/proofs/spread27.log``), a start that the
  specification does not define and no run can make.
- ``tcap_reset_q`` loads the voted ``TCAP_RESET`` bit, zero in reset, at every
  core edge, and its only loads are the data inputs of two synchronizers that
  ``rst_n`` itself clears. The triplet capture leaves reset on those
  synchronizers, so the cycle in which it first takes a beat does not depend on
  the register, and a check of that cycle would pass on the change. The proof
  found no difference in 8 frames, and the search did not end.
- The aligner's load gate with ``running`` inverted stays open after a reset,
  so the aligned hits load in every cycle. Both readers take them only in the
  cycle after a crossing's load, when they still hold that load's value. The
  proof found the register's change at once, and the search for an output hit
  its time limit.

The changes of the testbench against commit ``88abc50`` are additions. The
bench gains the ``clk_out`` phase check (67 lines), and the case generator a
new run, ``queue_loss`` (4,322 lines of case data), as the twelfth entry of
the bench's runs. One line of the generator changed: the end of a run is taken
from the run's own drain time where the run gives one, since the estimate of
the others does not count dropped L1As. The eleven other case files are
regenerated byte for byte, and every check and run of release 2.0's bench
stays.

``signoff run signoff/cm_chip.toml --only bench,gatesim,coverage,mutants
--record`` on commit ``26d1ef8`` (run S1, twelve threads) found the mutant bar
met while the pending row still stood, so that row was removed. The same run
on commit ``3b42cd5`` (run S2) ended in SIGNOFF PARTIAL with every check
passed, and rewrote ``runs/signoff.csv`` byte for byte::

    PASS  bench        18 of 18 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 30 s
    PASS  gatesim      24 of 24 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 198 s
    figures: bench_cycles=25664 bench_crossing_cycles=4 bench_latency_cycles=15 bench_latency_spread_cycles=0

.. table:: Function figures, run V4 against run S2

   ======================================  ========  ========
   Figure                                  V4        S2
   ======================================  ========  ========
   Bench runs                              11        12
   RTL simulation, all runs (s)            10.3      12.4
   Longest run (core cycles)               87,884    108,604
   Line coverage                           99.112%   99.112%
   Branch coverage                         98.985%   98.985%
   Mutants caught, all modules             25 of 30  26 of 30
   Mutants caught, control logic           19 of 20  20 of 20
   ======================================  ========  ========

Run V5 drew the same mutants as V4, and only numbers 17 and 94 changed their
verdict. S2 gives the same verdicts, with some mutants caught first by another
run, since the runs go in parallel.

.. table:: Mutant draw of run V5

   ==============  ======  ========  ==========================  =========
   Draw            Caught  Survived  Equivalent (proved)         Set aside
   ==============  ======  ========  ==========================  =========
   All modules     26      4         1                           1
   Control logic   20      0         2                           0
   ==============  ======  ========  ==========================  =========

The failing runs, as the command's ``.cmd`` files repeat them::

    bench0/test=cand_train.sh ... +signoff_mutant=17
    BENCH FAIL cand_train: clk_out = 1 while rst_n is low (at 4678 ps)
    bench0/test=queue_loss.sh ... +signoff_mutant=94
    BENCH FAIL queue_loss: event L1 ID 75 (L1A at crossing 11957): 30 bytes, expected 31 (at 114077425 ps)

Run V5 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``3b42cd5``, with an empty build folder and an empty ``HOME``. Its
synthesized netlist and final DEF equal F9's byte for byte
(DEF SHA-256 ``dae3ec00f170d0fcefd13366df871667f9ea22b4df1f699ace203e65cd603920``,
GDS SHA-256 ``decb90b96a37b6b8fa1a69c3362d4a68c0137c2d2cc7734b33bcaf3de733a56e``),
so the layout of release 2.0 is the one that V4 failed on the mutant bar
alone. The sign-off command ended in SIGNOFF PASS with every figure equal to
F9's under the record check::

    PASS  gatesim      24 of 24 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 2225 s
    PASS  lvs          22 of 22 items passed, 2667 s
    PASS  drc          3 of 3 items passed, 3175 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release form ran the kit's DRC deck without its extra rules, which the
command leaves out of a release of over 10,000 cells. Record runs F9 and F10
ran them on the same GDS and found no counted marker. Every project check that
``make signoff`` runs after the command passed, and make ended with exit 0
after 72 minutes::

    check_floorplan: all passed
    spare_check: PASS 37 clusters, 592 spare cells, worst distance 179 um (sg13g2_mux2_1) within 200 um
    scan_flush: PASS 8 chains, 4108 scan flops, 642 cycles at 50 ns
    xcheck netlist: exit 0 after 1 s
    Verdict: EQUIVALENT (exit 0)
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS

Release 2.0 is therefore signed off as commit ``3b42cd5`` by run V5.

12. Not met or not checked
==========================

- The four survivors of section 11 stay, each for the reason given there.
- The core clock's mean arrival of 2.305 ns misses the 2.0 ns asked for
  (section 3).
- The gate copies' power was estimated before the layout at about 3 mW, and
  the run gives 2.86 mW for all 878 gates.
