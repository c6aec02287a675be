.. ----------------------------------------------------------------------------
.. core_clock.rst : core clock arrival of base layer set 2, its runs
.. ----------------------------------------------------------------------------

========================
Core clock balance runs
========================

The readout repair's record run D3 gave a mean clock arrival of the core
registers of 2.422 ns at the slow corner, 0.12 ns later than the 2.301 ns of
the baseline B2 that the open item named. The cause was found in the clock
stage of the flow and mended there, the clock report gained limits that hold
the figure, and the design was laid out and signed off again (runs K1 to
K4).

1. Where the core arrival grew
==============================

The core tree waits for the readout tree: delay cells between the
``clk_core`` pad and the core tree's first buffer are chosen so that the
mean core arrival meets the mean readout arrival (plan section 2.4). The
core mean therefore follows the readout path ahead of the readout tree (the
divider's clock buffer, the divider, the readout multiplexer) and the choice
of those cells.

B2 was rebuilt from a clean clone of commit ``9bbcc52`` (``make
flow-timing`` and ``make clock-report CLOCK_STAGE=final``), and its clock
report gave B2's figures again (2.301 and 2.414 ns). ``scripts/clock_path.tcl``
then read the arrivals along both roots on the final database of B2, D3 and
K4 with each one's slow-corner extraction:

.. table:: Arrivals ahead of the trees, slow corner (ns)

   ==========================================  ==================  ==================  ==================
   Point                                       B2                  D3                  K4
   ==========================================  ==================  ==================  ==================
   Divider's clock buffer, output              0.455               0.450               0.450
   Divider's delay cell, output                0.754               0.753               (removed)
   Divider ``div_q``, clock pin                0.754               0.753               0.491
   Divider ``div_q``, output                   1.150               1.123               0.910
   Readout multiplexer, output (slew)          1.390 (0.065)       1.436 (0.162)       1.172 (0.102)
   Readout tree's first cell                   ``inv_4``           ``inv_16``          ``inv_8``
   Core delay cells                            ``dlygate4sd3``,    ``dlygate4sd3``,    ``dlygate4sd3``,
                                               ``dlygate4sd1``     ``dlygate4sd1``,    ``buf_2``
                                                                   ``buf_1``
   Last core delay cell, output                1.200               1.297               1.057
   ``clk_rd`` registers, gated and free mean   2.485, 2.159        2.531, 2.241        2.275, 1.987
   ``clk_core`` registers, gated and free      2.322, 2.029        2.446, 2.128        2.189, 1.871
   ==========================================  ==================  ==================  ==================

From B2 to D3 the tree builder, on the repaired design's placement, made the
readout tree's first cell an ``inv_16`` beside the multiplexer, where B2 had
an ``inv_4``. Its load slowed the multiplexer by 0.07 ns and took the readout
mean 0.05 ns later. The balance, one cell at a time on the placement
estimate, had stopped at two cells in B2 with the readout 0.033 ns after the
core on the estimate (clock stage log, ``Core delay`` lines); in D3 the gap
after two cells was 0.062 ns, a ``buf_1`` brought it to -0.029 ns, and the
third cell added 0.097 ns to the core. The core tree itself, the gated
registers' mean less the last delay cell's output, took 1.122 ns in B2 and
1.149 ns in D3, so the new registers of the repair and the second hold pass
moved it by 0.03 ns.

The balance itself rested on a wrong estimate. The placement estimate gives
every net the flow's default wire resistance (2.1 ohm/um), and the readout
root's net runs 0.9 mm from the divider's clock buffer beside the pad to the
divider, which the router took on Metal4 (820 um) and Metal5 (109 um) in K2.
Without the divider's delay cell (run K1), the estimate had the divider's
output at 1.092 ns and the extracted layout at 0.900 ns, so that the core,
balanced on the estimate, ended 0.096 ns after the readout. The divider's
delay cell, 0.30 ns on the extracted layout, had been making up for that
error, with the readout path 0.30 ns longer for it.

2. Measures and runs
====================

Commit ``0f02dcc`` changes the clock stage (``flow/clock_tree.tcl``):

- the balance and the sizing below are judged on the placement estimate with
  Metal4's wire resistance and capacitance on every net, and the flow's own
  values are restored after them;
- each size of the readout tree's first cell (2, 4, 8 and 16) is tried and
  the one with the earliest readout mean kept (``inv_8``);
- the divider's delay cell is removed;
- each stage of the core delay takes the cell that brings the readout
  closest to a target of 0.03 ns after the core without passing more than
  0.04 ns below it, and the last cell is then sized for the remainder.

.. table:: Runs

   ====  ================================================  =====================  =====================  ==============
   Run   What                                              Core mean, slow/fast   Readout less core      Result
   ====  ================================================  =====================  =====================  ==============
   K1    D3's placed database; divider's delay cell out,   2.336 / 1.026 ns       -0.096 / -0.070 ns     core mean not
         the new stage rule, flow's estimate                                                             met
   K2    D3's placed database, the clock stage of          2.165 / 0.962 ns       +0.046 / -0.031 ns     flow timing
         ``0f02dcc`` onward, 8 threads                                                                   met
   K3    clean clone of ``e125ac2``, ``make flow-timing``  2.165 / 0.962 ns       +0.046 / -0.031 ns     final DEF equal
         and the clock report                                                                            to K2's
   K4    ``make signoff SIGNOFF_FLAGS=--record``, clean    2.165 / 0.962 ns       +0.046 / -0.031 ns     SIGNOFF PASS
         clone of ``0bf15ec``, ``build/`` and ``HOME``
         empty, 8 threads
   ====  ================================================  =====================  =====================  ==============

K1 and K2 ran in a work tree from D3's placed database, whose synthesis and
placement scripts the change leaves as they were; K3 from a clean clone gave
the same final DEF as K2. K2's clock stage log::

    Readout tree first cell: clkbuf_0__013_ from sg13g2_inv_16 to sg13g2_inv_8
    Core delay: stage 0 sg13g2_dlygate4sd3_1, readout +0.074 ns from core
    Core delay: stage 1 sg13g2_buf_1, readout -0.001 ns from core
    Core delay: last stage sg13g2_buf_2, readout +0.061 ns from core

The estimate gave +0.061 ns and the extracted layout +0.046 ns at the slow
corner and -0.031 ns at the fast corner, where the core's delay cells scale
otherwise than the divider and the multiplexer. The bus plan was regenerated
from K3's layout (commit ``0bf15ec``); the pinout did not change.

3. The limits of the clock report
=================================

``make clock-report CLOCK_STAGE=final``, the last step of ``make signoff``,
ends each corner's report with a table of limits and fails when a limit is
not met or a mean it needs is missing (commit ``e125ac2``): the core
registers' mean at most 2.301 ns at the slow corner, and the readout
registers' mean within 0.10 ns of it at both corners. It was seen failing on
the layouts of D3 and of the rebuilt B2, and passes on K4's::

    D3, slow:  clk_core registers' mean        2.422    2.301  NOT MET
               clk_rd less clk_core mean      +0.044    0.100  met
    B2, slow:  clk_core registers' mean        2.301    2.301  met
               clk_rd less clk_core mean      +0.113    0.100  NOT MET
    K4, slow:  clk_core registers' mean        2.165    2.301  met
               clk_rd less clk_core mean      +0.046    0.100  met
    K4, fast:  clk_rd less clk_core mean      -0.031    0.100  met

4. Record run K4
================

Run K4 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``0bf15ec``, with ``build/`` and ``HOME`` empty, on eight cores. The
sign-off command ended in SIGNOFF PASS::

    PASS  clocks       19 of 19 items passed, 318 s
    PASS  slack        42 of 42 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  lvs          22 of 22 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1914 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the locked limits and passed, and the figures went
to ``runs/signoff.csv``. K4's synthesized netlist equals D3's and its final
DEF equals K3's, byte for byte. Every project check after the command
passed, the clock report's limits among them, and make ended with exit 0
after 39 minutes::

    check_floorplan: all passed
    spare_check: PASS 36 clusters, 576 spare cells, worst distance 172 um (sg13g2_buf_2) within 200 um
    scan_flush: PASS 8 chains, 4124 scan flops, 644 cycles at 50 ns
    Verdict: EQUIVALENT (exit 0)
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS

.. table:: Run K4 against D3 and the baseline B2

   ============================================  =================  =================  =================
   Figure                                        B2 (``9bbcc52``)   D3 (``7c92c50``)   K4 (``0bf15ec``)
   ============================================  =================  =================  =================
   Synthesized cells                             19,216             19,383             19,383
   Placed cell area                              497,238 um2        499,294 um2        498,530 um2
   Wire length                                   1,750,239 um       1,722,845 um       1,722,409 um
   Setup, worst (func, slow)                     +0.970 ns          +0.997 ns          +1.237 ns
   Hold, worst (shift, fast)                     +0.016 ns          +0.019 ns          +0.020 ns
   Power on the workload                         34.20 mW           34.24 mW           34.22 mW
   Core registers' mean clock arrival, slow      2.301 ns           2.422 ns           2.165 ns
   Readout registers' mean, slow and fast        2.414, 1.022 ns    2.466, 1.042 ns    2.211, 0.931 ns
   Readout against the core mean, slow and fast  +0.113, +0.006 ns  +0.044, -0.026 ns  +0.046, -0.031 ns
   Divider against the mean, ``shift``, slow     not read           1.261 ns           1.376 ns
   Hold and ECO cells                            578                658                648
   Spare clusters, cells, reach                  36, 576, 174 um    36, 576, 172 um    36, 576, 172 um
   Latency by bus phase, RTL                     15 to 16           15 to 16           15 to 16
   ============================================  =================  =================  =================

The divider's row is the sign-off command's port skew in ``shift`` (limit
1.5 ns): without its delay cell the divider is clocked at 0.454 ns and the
mean register at 1.830 ns. The worst setup path is again the latency
buffer's hand-over register (``hand_slot`` to ``hand_c[28]``), and the worst
hold path a scan input from the pins (``dbus_d[0]`` to
``u_dcap/entry_hits[3][24]``, ``shift``, fast). The hold census counts 648
hold and ECO cells: bus pins 266, test capture 144, SRAM pins 117, no miss
62. The core delay is 0.77 ns (B2 0.92, D3 1.01), and the test-capture class
fell from 152 to 144 cells.

``make revision-trial`` on K4's layout turned bit 0 of the revision code on
Via1, Metal2, Via2 and Metal3, with 3 nets that differ from the base, and
``make mask-compare`` found no front-end layer changed. The picture of the
routed die (``make final-picture``) is ``core_clock_layout.png``. No ECO or
metal-change script was used: the layout was built again from synthesis.

5. What failed or went unchecked
================================

- The core mean, 2.165 ns, is still above release 2.0's own 2.0 ns. Plan
  section 15's other clock measures (L2's abutting sites, L3, L4) were not
  taken.
- The core delay's target and the stage rule rest on K1 and K2 alone. The
  fast corner is not judged in the balance, since a session with both
  corners loaded gives a divided clock the slow corner's latency up to the
  divider; it ended 0.09 ns from the slow estimate in K2.
- The divider's lead in ``shift`` grew from 1.261 to 1.376 ns against the
  1.5 ns limit.
- The gated registers arrive about 0.3 ns after the free ones in both
  clocks, because the tree builder puts an inverter pair behind each gate
  copy (for example ``clkbuf_0_*_copy12`` and a leaf inverter), while plan
  section 2.4 says that no tree stands behind a gate. This was not changed.
- The test-capture hold class fell by 8 cells, not to the 80 to 100 that
  plan section 15 estimated for a core delay cut of 0.24 ns.
