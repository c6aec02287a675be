.. ----------------------------------------------------------------------------
.. release_1_1.rst : spare cells, timer setting and release 1.1 runs
.. ----------------------------------------------------------------------------

====================
Release 1.1 runs
====================

Release 1.1 keeps the RTL, function, outline, pads, clocks, constraints and
targets of release 1.0 and adds 36 clusters of spare cells to the base
layers (plan section 14). Runs S1 to S5 placed the spares, run F7 rebuilt the
chip from a clean clone and signed it off with ``--record``, and run V2 is the
release run. The layout tool's timer now times the inputs of a gate one at a
time, as sign-off does, which closed the one class that the timing
comparison failed on in release 1.0.

1. Spare cells, runs S1 to S5
=============================

Each run rebuilt the layout from placement with one change to
``flow/spare_cells.tcl`` and was judged by ``make spare-check`` on the
final DEF, against 200 um from every standard cell to the nearest spare of
every type.

.. table:: Spare placement runs

   =====  ===============================================  ========  =====  ===============  ===========
   Run    Change                                           Clusters  Cells  Worst (um)       Spare check
   =====  ===============================================  ========  =====  ===============  ===========
   S1     cover of the cells at 190 um (Manhattan), one    38        570    366 (Manhattan)  fail
          row a cluster
   S2     straight-line cover, packed rows, matrix         35        525    222              fail
          members, pad points
   S3     clusters on bins of cells, pad points out of     38        570    212              fail
          reach left out, 180 um
   S4     clusters on free row sites                       36        540    250              fail
   S5     every free row site covered too                  36        540    177              pass
   =====  ===============================================  ========  =====  ===============  ===========

In S1 the two matrix clusters were moved out of the matrix region by
legalization, because only the region's group may stand in it, and the
buffers that repair put at the core edge beside the pads had no cluster
near them. The matrix clusters now join the region's group, and the core
edge beside each signal pad is part of the cover. S1 also laid each cluster
out on one row, 58 um long, which legalization spread further, so a cluster
is now packed into rows of 20 um.

In S2 a cluster whose centre fell on a pad point in the south edge strip
was torn apart by legalization (``spare_slice_d_01``, cells 814 um apart),
and in S3, with centres held to bins of cells, the repair buffers of the
east edge at y = 1,261 um stood 212 um from the nearest XOR2, in rows that
global placement had left empty. In S4, with centres held to free row
sites, clock buffers of the core tree at (653, 1,782) stood 250 um away, in
rows also empty at global placement. S5 covers every free row site as well
as every cell, which took no more clusters than S4, and passed:

::

    spare_check: PASS 36 clusters, 540 spare cells, worst distance 177 um (sg13g2_mux2_1) within 200 um

A partial sign-off of S3 (``--only`` with the logic, timing and layout
checks, drc and lvs aside) passed 21 checks with the spares in place,
structure, equivalence to the synthesized netlist and the RTL, the gate
simulation, crossings and electrical among them. The spare flops, which
hang on the core tree and are held at 0 by their resets, needed no entry in
the configuration. Sign-off timing of S5 gave setup +0.670 ns and hold
+0.016 ns.

2. Timing comparison
====================

In release 1.0 the flow's worst trigger-to-readout setup path at the slow
corner was 29 ps more pessimistic than sign-off's, on the B1-to-Y arc of
``u_core/_2676_`` (``sg13g2_o21ai_1``). Sign-off's run folder holds its
timing script and command line: it runs the open OpenROAD with one thread,
reads the platform's cell Liberty, the kit's pad Liberty and the SRAM views,
the DEF of the final layout and its own SPEF, sets on-chip variation, and
propagates every clock. The two timers were run on release 1.0's layout with
the same DEF, SPEF, Liberty files, order and constraints:

.. table:: The o21ai arc with the same inputs, release 1.0 layout, slow corner

   ===========================================  ===============  =============
   Timer                                        B1 to Y (ns)     Slack (ns)
   ===========================================  ===============  =============
   sign-off's                                   0.1680           +1.4573
   layout tool's, as before                     0.1962           +1.4283
   layout tool's, one thread                    0.1962           +1.4283
   layout tool's, default arcs of conditions    0.1962           +1.4288
   off
   layout tool's, inputs timed one at a time    0.1680           +1.4577
   ===========================================  ===============  =============

Both timers read the same table value (0.1601 ns for the rising input). The
layout tool's delay calculation then adds 0.0267 ns where inputs that carry
one signal switch together, as its report of the arc says, and the B1 and A
inputs of ``_2676_`` both follow ``u_core/u_regs/latency_copy1[1]``.
Sign-off's timer has no such term. Every timing session of the layout tool
now sets its inputs to be timed one at a time (``tools/timer.tcl``), the
repair and hold ECO sessions included, and ``make timing-compare`` on S5
passed with every class within 11 ps::

    func   slow    trigger to readout  setup  1.716      1.716          -0.000      agree
    timing_compare: PASS, every class within 25 ps

3. Hold cells
=============

Release 1.1 carries 1,127 hold and ECO cells, against 660 in release 1.0.
``make hold-census`` on S5, whose layout F7 rebuilt byte for byte, gives them
by the misses that need them:

.. table:: Hold and ECO cells by the misses that need them

   ======================  ===========  ===========
   Class                   Release 1.0  Release 1.1
   ======================  ===========  ===========
   Test capture            262          624
   Bus pins                218          246
   Scan shift              54           104
   SRAM pins               56           44
   Other                   31           68
   No miss needs it        39           41
   Total                   660          1,127
   ======================  ===========  ===========

The 72 spare flops hang on the core tree in 36 places spread over the core.
The tree builder gave
the core tree a seventh level of 77 buffers and 369 leaf buffers, against
six levels and 307 leaves in release 1.0, and the core registers arrive
2.725 ns after the clock edge at the slow corner on average, 69 ps later
than in release 1.0 (2.656 ns). The readout tree is balanced to it. In shift
mode the bus and SPI registers take ``clk_core`` ahead of the core delay
(``clock_tree.rst``, section 4), so each test-capture path from them to a
core register needs that much more hold delay. The setup session after the tree
also met a recovery path of the trigger-path reset within its 0.1 ns margin
and resized 1,713 cells, after which the second hold sessions added 347
cells.

Run S6 tested the cause. It is S5 with each spare flop's clock pin on a tie
net of its cluster instead of the core clock, so that an ECO would move it
to a leaf net of the tree. The core tree then had 310 leaf buffers, the
setup session found nothing to repair, and the layout carried 636 hold and
ECO cells. A partial sign-off of S6 passed structure, crossings, equiv, rtl,
electrical, slack (setup +0.645 ns, hold +0.018 ns), gatesim, constrained
and clocks with the tied clocks. S6 was run after release 1.1's sign-off
run F7 had started, so release 1.1 keeps the spare flops on the core tree,
and S6's form is proposed for the next release. Its change to
``flow/spare_cells.tcl`` is one line and is not committed.

4. Sign-off run F7
==================

Run F7 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``1d5d4a4`` with an empty build folder and an empty ``HOME``, on eight
cores. Its final DEF is the same, byte for byte, as that of run S5. The whole
target took about 105 minutes, of which drc took 87.

The sign-off command ended in SIGNOFF PASS, both modes at the three corners,
the locked die goal included::

    PASS  equiv        6 of 6 items passed, 155 s
    PASS  slack        42 of 42 items passed, 216 s
    PASS  gatesim      22 of 22 items passed, 369 s
    PASS  rtl          6 of 6 items passed, 385 s
    PASS  ir           2 of 2 items passed, 2653 s
    PASS  lvs          22 of 22 items passed, 3361 s
    PASS  drc          3 of 3 items passed, 5243 s
    SIGNOFF PASS cm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ran the kit's DRC deck with its extra rules and found no counted marker
(the 861 Pad.fR markers where the kit's bond pad meets its I/O cell are
noted, not counted), and it wrote its figures to ``runs/signoff.csv``. Every project check
that ``make signoff`` runs after the command passed, so the target ended
clean::

    spare_check: PASS 36 clusters, 540 spare cells, worst distance 177 um (sg13g2_mux2_1) within 200 um
    scan_flush: PASS 8 chains, 4076 scan flops, 638 cycles at 50 ns
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS

The floorplan check counted 4,076 scan flops and the 72 spare flops apart,
and the four-state reset check of the netlist, the hold census and the clock
report ran as before. The kit's antenna deck with the credit for diodes
removed (``signoff help closing``) was run by hand on F7's GDS (``klayout -b
-r strict.drc``, 22 minutes on seven cores) and found no marker in any of
its 31 rules.

5. Release run V2
=================

Run V2 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``c1dd268``, which holds F7's figures in ``runs/signoff.csv``, with an
empty build folder and an empty ``HOME``, on cores of its own. Its final DEF
is the same, byte for byte, as F7's. The sign-off command ended in SIGNOFF
PASS in its release form, the record check included::

    PASS  slack        42 of 42 items passed, 202 s
    PASS  ir           2 of 2 items passed, 1330 s
    PASS  mutants      2 of 2 items passed, 1885 s
    PASS  lvs          22 of 22 items passed, 3300 s
    PASS  drc          3 of 3 items passed, 3736 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

In its release form the command left the kit's extra DRC rules out, as its
note says, for a design of over 10,000 cells. F7 ran them on the same
layout. V2's figures equal F7's: setup +0.670 ns, hold +0.016 ns, 28,501
placed cells, 480,041 um2, 61.11 mW, 29 of 30 and 19 of 20 mutants, 99.07%
of lines and 98.95% of branches, latency 15 cycles with a spread of 0.
Every project check that ``make signoff`` runs after the command passed, the
equivalence of the placed netlist to the RTL among them, so the target ended
clean, after 82 minutes::

    spare_check: PASS 36 clusters, 540 spare cells, worst distance 177 um (sg13g2_mux2_1) within 200 um
    eqcheck: exit 0 after 11 s
    doc_check: all 2 documents match the database
    timing_compare: PASS, every class within 25 ps
    views_check: identity: PASS
    views_check: models: PASS

Commit ``c1dd268`` is release 1.1, named in the README's release table.

6. Release 1.1 against release 1.0
==================================

Release 1.0's figures are those of run F6, which V1 repeated, and release
1.1's those of run F7. Hold and ECO cells are counted in the final DEF, and
the wire length is sign-off's.

.. table:: Release 1.1 against release 1.0

   ==========================================  ===============  ===============
   Figure                                      Release 1.0      Release 1.1
   ==========================================  ===============  ===============
   Spare cells                                 none             540 in 36
                                                                clusters
   Placed cells, as sign-off counts            27,358           28,501
   Cell area (um2)                             467,204          480,041
   Utilization                                 56.0%            56.4%
   Hold and ECO cells                          660              1,127
   Setup, func, slow (ns)                      +0.767           +0.670
   Setup, shift, slow (ns)                     +29.018          +28.883
   Hold, func, fast (ns)                       +0.022           +0.022
   Hold, shift, fast (ns)                      +0.020           +0.016
   Power on the workload (mW)                  59.87            61.11
   Static IR drop, worst rail                  0.69%            0.82%
   Wire length (mm)                            1,673            1,699
   Supply pad current, worst (mA)              18.1             18.6
   Timing comparison                           1 class of 28    every class
                                               over 25 ps       within 11 ps
   ==========================================  ===============  ===============

By type the spares are 72 ``sg13g2_dfrbp_1``, 72 each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and ``sg13g2_inv_1``, 36 each of ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_buf_2``, and 108
``sg13g2_tielo``. The spares and the extra hold cells account for the cells
and area added. The worst setup path stays in the matrix-to-select class and lost
0.097 ns, and the power on the workload rose by 1.24 mW (2.1%); the power of
the two releases was not broken down by kind of cell. The density of every layer stayed within the
kit's rules (Activ 40.4%, GatPoly 18.5%, Metal1 to Metal5 47.1 to 54.7%).
