.. ----------------------------------------------------------------------------
.. closure_signoff.rst : sign-off run F6 and release run V1
.. ----------------------------------------------------------------------------

===================================================
Sign-off run F6 and release run V1
===================================================

Run F6 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``5fddc67`` with an empty build folder and an empty ``HOME``, on eight
cores. It rebuilt the chip from synthesis through the balanced clock root,
the repair sessions and the routed hold ECO of run H6 (``hold_closure.rst``)
to the sealed and filled GDS, ran the sign-off command whole, then the
project's checks. Its DEF is the same, byte for byte, as that of run H6. The
whole target took 97 minutes, of which drc took the most.

1. Sign-off command
===================

The command ended in SIGNOFF PASS, both modes at the three corners, the
locked die goal included::

    PASS  slack        42 of 42 items passed, 177 s
    PASS  clocks       19 of 19 items passed, 265 s
    PASS  ir           2 of 2 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 2285 s
    PASS  lvs          22 of 22 items passed, 3211 s
    SIGNOFF PASS cm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` stays empty. The run wrote its figures to
``runs/signoff.csv`` (``--record``), which later runs are held to.

2. Project checks
=================

The floorplan check, the scan flush (eight chains, 4,076 flops), the
four-state reset check of the final netlist, the document check (bus plan
and pinout match the routed database), the supply pad currents (18.1 mA at
most against the estimated 155 mA), the hold census and the hand-off views
with their checks passed. The comparison of the flow's timing with
sign-off's failed on one class, as on run H6::

    func   slow    trigger to readout  setup  1.428      1.457          -0.029      differ
    timing_compare: FAIL, a class differs by more than 25 ps

The other 27 figures agree within 13 ps. The cause is one arc of one
``sg13g2_o21ai_1`` (``hold_closure.rst``, section 4), and the flow's figure
is the more pessimistic. ``make signoff`` therefore exits with an error after
all its steps have run.

3. Antenna deck with the diode credit removed
==============================================

The kit's antenna deck with the credit for diodes removed (``signoff help
closing``) was run by hand on F6's GDS (``klayout -b -r strict.drc``, 21
minutes on seven cores). It found no marker in any of its 31 rules.

4. Figures against run F5
=========================

The table below sets F6 beside F5, the last whole run of the layout of run
F3. Both come from the sign-off command's report, and the hold cells from
``make hold-census``.

.. table:: Runs F5 and F6

   ===========================================  ==============  ==============
   Figure                                       F5              F6
   ===========================================  ==============  ==============
   Placed cells                                 30,130          27,358
   Cell area (um2)                              496,374         467,204
   Utilization                                  57.0%           56.0%
   Hold cells (hold repair and ECO)             2,695           660
   Hold cells that no miss needs                1,724           39
   Wire length (mm)                             1,718           1,673
   Power on the workload, pads included (mW)    59.94           59.87
   Clock power (mW)                             7.53            7.64
   Static IR drop, worst rail                   0.79%           0.69%
   Setup, func, slow (ns)                       +0.323          +0.767
   Hold, func, fast (ns)                        +0.112          +0.022
   Hold, func, slow (ns)                        +0.303          +0.063
   Setup, shift, slow (ns)                      +29.542         +29.018
   Hold, shift, fast (ns)                       +0.033          +0.020
   Hold, shift, slow (ns)                       +0.303          +0.063
   Mean clock arrival, clk_core / clk_rd, slow  1.068 / 2.327   2.516 / 2.421
   Mean clock arrival, clk_core / clk_rd, fast  0.507 / 1.019   1.124 / 1.027
   Mutants caught, all / control                28 of 30,       29 of 30,
                                                19 of 20        19 of 20
   Coverage, lines and branches                 99.07%, 98.95%  99.07%, 98.95%
   Latency and spread (core cycles)             15 and 0        15 and 0
   DRC markers counted, router markers          0, 0            0, 0
   ===========================================  ==============  ==============

The hold slack is smaller than F5's, because the repair now stops at its
margin where F3's repair overshot it. The worst setup path of F5, a triplet
pin behind eight hold cells, now has +2.738 ns, and the worst of F6 runs
inside the core, from the matrix to the candidate select (+0.767 ns). The
power is nearly unchanged: the clock root's delay cells add to the clock
power about what the removed hold cells took from the logic.

5. Not checked
==============

The pad DC current limit is an estimate from the technology LEF, and the
SRAM hold figures rest on the kit's -55 C view. Capture in test mode is timed
by the shift mode, whose constraints leave ``scan_en`` free, and has no mode
of its own.

6. Release run V1
=================

Run V1 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``37cf606``, which holds F6's recorded figures, with an empty build
folder and an empty ``HOME``. Its DEF equals F6's byte for byte. The sign-off
command in its release form ended in SIGNOFF PASS, the record check included,
which holds every main figure to within 2% of F6's::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS cm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

In its release form the command left the kit's extra DRC rules out, as its
note says, and ran 591 rules where F6 ran 863 on a GDS that differs from
V1's only in the time stamps of its headers (2,196 bytes of the same size);
F6's run of all 863 found no counted marker. Its figures equal F6's: setup +0.767 ns, hold +0.020 ns, 27,358 placed cells,
467,204 um2, 59.87 mW, IR drop 0.69%, 29 of 30 and 19 of 20 mutants, 99.07%
of lines and 98.95% of branches. The testbench gave a latency of 15 core
cycles with a spread of 0 on the RTL, and the same on the final netlist from
all four starts of the gate simulation (``FIGURE latency_cycles 15``,
``FIGURE latency_spread_cycles 0`` in each ``workload`` log). The project's
checks gave the same results as on F6: all passed, the views and their
checks included, but the timing comparison, with the same 29 ps on the same
path. The whole target took 82 minutes. Commit ``37cf606`` is release 1.0,
named in the README's release table.
