.. ----------------------------------------------------------------------------
.. base_2.rst : base layer set 2, function and baseline run
.. ----------------------------------------------------------------------------

=====================
Base layer set 2 runs
=====================

Base layer set 2 (release 3.0) is the next set of base layers after release
2.0. It takes release 2.1's metal revision into the RTL, and its layout will
later recover clock power and insertion delay and prepare the base for later
metal revisions (plan section 15). This record covers the function and the
testbench, which are final for the layout work, and the baseline run of the
unchanged flow on the new RTL.

1. Release 2.1 folded into the RTL
==================================

Release 2.1's patches (``eco/release_2_1_rtl.patch`` and
``eco/release_2_1_tests.patch`` of commit ``bb2ab38``) were applied to
main's ``rtl/``, ``tb/``, ``model/`` and ``tests/`` as they stood, with
``patch -p1 -F0``, and not written again (commit ``c8bcb07``). The revision
code's value became 0x20, so ``CHIP_ID`` reads 0xCB20: base layer set 2,
metal revision 0, with every bit of the metal revision field on its tie-low
cell. The model's ``CHIP_ID`` follows and the cases were generated again.
The floorplan check takes 0x20 when no revision value is given, and the
revision trial's table turns bit 0 to read 0xCB21.

Release 2.1's stage left main with its patches: ``flow/revision_2_1.mk``,
``flow/revision_2_1_stage.mk``, ``signoff/cm_chip_2_1.toml``,
``scripts/revision_design.py`` and ``doc/bus_plan_2_1.rst``. Commit
``bb2ab38`` keeps them, and its ``make signoff SIGNOFF_FLAGS=--release``
still builds release 2.0 and patches it. The general metal-revision stages
stay (``make patch``, ``patch-nets``, ``mask-compare``, ``revision-trial``,
``spare-check``) and work on main's final layout. ``make patch`` now needs a
``PATCH_SOURCE``, and the hook that keeps patch nets on Metal2 and Metal3 is
``tools/eco_route_patch.tcl``, named in ``PATCH_ROUTE_LAYERS``. ``make
signoff`` builds and signs off main's design alone, and CI runs main's bench.

The interface gains the revision notes of release 3.0 in section 8:
``CHIP_ID`` 0xCB20, and five statements of behaviour that every release has
had, written where the bench needed them (section 2 below).

2. The testbench made final
===========================

The bench of release 2.1 listed four weaknesses, and the review of release
2.1 left E7's readout reset case open. Each was closed from the
specification by additions and tightenings, with no check removed or eased.
The text that the bench needed and that the interface did not state is in
sections 4.2, 4.3 and 6, each with a row in section 8.

.. table:: Bench changes of base layer set 2

   =================================  ==============================================================
   Weakness                           Check now
   =================================  ==============================================================
   ``L1ID_INVALID`` accepted on any   The model takes the flag with the L1A (interface 4.3 and 6),
   event whose pairing is later lost  and every event must match it. The tolerance is left only
                                      for the events after one ``CONTROL`` write that ends the
                                      readout reset and resets a capture, whose order section 6
                                      leaves free, and those events must all agree.
   A missing event after a dropped    Every L1A is accounted for, by its event or by a drop that
   L1A hidden by ``OVERFLOW``         the next accepted event reports. At each epoch's end the
                                      bench bounds the events waiting at every L1A from the frames
                                      sent (interface 4.2) and fails on a drop with fewer than 64
                                      surely waiting or an event for an L1A that had to be
                                      dropped. Each run prints its L1As, events, drops and events
                                      cleared by a reset.
   End of a readout reset known only  Interface 6 states the end (the second rising ``clk_out``
   within a window                    edge after the ``clk_core`` edge that follows the write's
                                      effect, and after ``rst_n``) and why the pins know it only
                                      within the write's own window. ``BUSY_SEEN`` and
                                      ``SEU_SEEN`` of the first event are judged from both ends:
                                      activity before the earliest end must not count, and
                                      activity from the latest end on must.
   Header-load sweeps use TMR alone   The sweep of ``seu_flag`` rising over the header load cycle
                                      runs again with a parity injection into ``MASK_T2``, nine
                                      points, four hits required.
   E7: readout reset and a drop not   ``l1a_busy`` holds 64 events behind one long frame, drops an
   yet reported                       L1A, and resets the readout, whose first event must have
                                      L1 ID 0 and ``OVERFLOW`` clear.
   Latency by bus phase               Every run prints the capture-to-first-beat latency of each
                                      bus phase it measures at zero ``ALIGN`` and ``READ_DELAY``,
                                      and its range.
   =================================  ==============================================================

Each tightened check was run on a fault planted in a copy of the RTL, with
the bench of commit ``c8bcb07`` (release 2.1's, folded in) and with the new
bench, as ``signoff run signoff/cm_chip.toml --only lock,design,bench`` in
the copy (runs P1, on commit ``688c264``).

.. table:: Planted faults, runs P1

   ========================================  ===========  ===========  ==============================================================
   Fault                                     Old bench    New bench    First failing line of the new bench
   ========================================  ===========  ===========  ==============================================================
   ``L1ID_INVALID`` taken when the event is  pass         2 runs fail  pairing: event L1 ID 1: L1ID_INVALID = 1, expected 0
   sent (``| pairing_lost`` at the head)
   After a drop, an L1A accepted only        pass         2 runs fail  l1a_busy: L1A at crossing 14272 (L1 ID 209) dropped with at
   below 63 waiting events                                             most 63 events waiting
   Drop flag cleared by ``rst_n`` alone,     pass         1 run fails  l1a_busy: event L1 ID 0: OVERFLOW set after the readout
   not by the readout reset                                            reset that cleared the drop
   Parity error reaching ``ERRORS`` four     pass         1 run fails  seu: seu_flag rose in 3 header load cycles, the case needs 4
   core cycles late
   ``SEU_SEEN`` counting from the second     pass         pass         \-
   cycle after a readout reset
   ``SEU_SEEN`` kept through a readout       1 run fails  1 run fails  seu: event L1 ID 0: SEU_SEEN = 1, seu_flag since the
   reset                                                               previous header load gives 0
   ``L1ID_INVALID`` stored one L1A late      3 runs fail  5 runs fail  cand_train: event L1 ID 0: L1ID_INVALID = 0, expected 1
   ========================================  ===========  ===========  ==============================================================

Four faults that the old bench passed fail the new one, the first four rows
of the table above: one each for ``L1ID_INVALID``, the accounting of L1As,
E7 and the sweep with a parity error. The end of a readout reset has no
such fault, and the last two rows show faults that both benches catch. ``SEU_SEEN`` counting that starts one cycle
late passes both benches, because ``seu_flag`` changes only through SPI
frames, about 3.3 us apart, and the end of the reset is itself a frame, so
no pin can raise the flag in the first cycles after it, and ``ro_busy``
stands for *L* + 2 crossings after it. The sweep with a parity error
catches a late parity error, but it tests the same formatter logic as the
TMR sweep, since the formatter sees only ``seu_flag``. Both stay on the
README's open list.

One more check followed run B2 (commit ``0d422d9``): an event whose
``BUSY_SEEN`` the two ends of the readout reset's window leave undecided
fails, since ``ro_busy`` stands over the end of every readout reset
(interface 4.2). The earlier bench judged ``BUSY_SEEN`` from the start of
the live region in every event, and the new one had judged it only where
both ends agree. No event of the twelve runs is undecided. With the
stream-ready term taken out of ``busy`` in a copy of the RTL, the check
fails in ``ro_latency``::

    ro_latency: event L1 ID 0: BUSY_SEEN not decided by ro_busy at the pin

The phases the bench runs give 15 or 16 core cycles at zero ``ALIGN`` and
``READ_DELAY``, against plan section 4.3's 15 to 17. The 17 is 16 + *t*
rounded up, where *t* is the synchronizer's clock-to-output and setup time,
which a simulation without delays does not have. ``bench_latency_cycles``
stays the workload run's figure (15), and the sign-off command now also
takes ``bench_max_latency_cycles`` (16) from the other runs.

.. table:: Latency and events by run, RTL (bench of commit ``688c264``)

   ==========  ==========================  =======  =====  =====  =======  =======
   Run         Phases at zero ``ALIGN``    Cycles   L1As   Sent   Dropped  Cleared
               and ``READ_DELAY``
   ==========  ==========================  =======  =====  =====  =======  =======
   phases      13                          15, 16   0      0      0        0
   pairing     25                          15, 16   48     48     0        0
   slip        9                           15, 16   17     17     0        0
   resets      13                          15       51     49     0        2
   queue_loss  4                           16       243    205    24       14
   workload    1                           15       41     41     0        0
   trigger     1                           15       82     82     0        0
   l1a_busy    1                           15       280    186    30       64
   seu         1                           15       106    106    0        0
   cand_train  1                           15       1      1      0        0
   regs        0                           \-       0      0      0        0
   ro_latency  0                           \-       27     27     0        0
   ==========  ==========================  =======  =====  =====  =======  =======

Every drop came with 64 events surely waiting. ``phases`` also runs
``READ_DELAY`` 1, 2 and 3 at one phase, for 16, 18 and 18 cycles.

3. Baseline run B2
==================

Run B2 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``9bbcc52`` with ``build/`` empty and an empty ``HOME``, on eight cores, with
release 2.0's constraints and flow as they are. It is the baseline of release
3.0's layout. Run B1, the same target from a clean clone of commit
``c8bcb07`` (the fold-in, before the bench changes), built the same RTL with
the same flow and gave the same layout, so its reports served the plan while
B2 ran.

The sign-off command ended in SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 955 s
    PASS  ir           2 of 2 items passed, 2061 s
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  lvs          22 of 22 items passed, 2811 s
    PASS  drc          3 of 3 items passed, 4417 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the locked limits with the project's copy and
passed. DRC ran the kit's deck with its extra rules and found no counted
marker. The figures went to ``runs/signoff.csv``. B2's synthesized netlist
and final DEF equal B1's byte for byte, and every figure of the layout is
the same in both runs. The bench figures differ only where the bench
changed: the longest run (129,432 cycles against 108,604) and the largest
latency (16 cycles against 15), which B1's bench did not print by phase.
Coverage is 99.11% of lines and 98.98% of branches, and the mutant draw
caught 26 of 30 and 20 of 20 in control, with the four survivors of
release 2.0 (the aligner's load gate inverted, the lost resets of
``tmaj``, ``tcap_reset_q`` and ``latency_copy2``).

Every project check that ``make signoff`` runs after the command passed
but the views check, and make ended with its failure after 90 minutes::

    check_floorplan: all passed
    spare_check: PASS 36 clusters, 576 spare cells, worst distance 173 um (sg13g2_mux2_1) within 200 um
    scan_flush: PASS 8 chains, 4109 scan flops, 642 cycles at 50 ns
    Verdict: EQUIVALENT (exit 0)
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: FAIL slow_1p08V_125C min inputs on dbus_clk: worst +0.793 in the model against +0.831 ns in sign-off
    views_check: models: FAIL typ_1p20V_25C min inputs on dbus_clk: worst +0.457 in the model against +0.484 ns in sign-off

The views check holds each input's hold slack in the timing model between
the worst sign-off slack at the endpoints the input reaches and the path
that sign-off lists with that input as its start, and then compares the
worst of each input clock outright, within 25 ps. Sign-off lists one path
per endpoint, so an input whose worst endpoint has another start is listed
with a better path than its own worst. On this layout ``dbus_bcr`` is such
an input: its model slack at the slow corner is +0.793 ns, between the
+0.370 ns at its endpoints and the +0.914 ns listed for it, so it passes
its own test, but it is also the worst of ``dbus_clk``'s inputs in the
model, and the outright comparison sets it against ``dbus_l1a``'s listed
+0.831 ns. The model is not wrong by the check's own rule for a single
input. The fault is in the check's comparison of the worst by clock, which
takes a bounded input as exact. It is listed as open and left to the
layout work of release 3.0, which builds the views again.

3.1 Timing
----------

Setup is the worst of the ``max`` checks and hold of the ``min`` checks
between registers, SRAMs and ports, by mode and corner, from the sign-off
report of each run. Release 2.0's figures are those of its layout as run V6
rebuilt it, equal to F9's.

.. table:: Worst setup and hold slack by mode and corner (ns)

   =====  ===============  ===========  ===========  ===========  ===========
   Mode   Corner           Setup, 2.0   Setup, B2    Hold, 2.0    Hold, B2
   =====  ===============  ===========  ===========  ===========  ===========
   func   slow_1p08V_125C  +1.133       +0.970       +0.102       +0.097
   func   typ_1p20V_25C    +3.160       +3.022       +0.063       +0.061
   func   fast_1p32V_m40C  +4.195       +4.156       +0.021       +0.021
   shift  slow_1p08V_125C  +31.786      +28.847      +0.107       +0.097
   shift  typ_1p20V_25C    +35.078      +33.269      +0.056       +0.053
   shift  fast_1p32V_m40C  +36.969      +35.490      +0.017       +0.016
   =====  ===============  ===========  ===========  ===========  ===========

The worst setup path is now the matrix's result into the selection
(``u_matrix/offset[33]`` to ``u_select/first_q[6]``, +0.970 ns at the slow
corner), where release 2.0's was the hand-over gate's enable (+1.133 ns).
The worst hold is the bus pin ``dbus_d[2]`` into the doublet capture in
``shift`` at the fast corner (+0.016 ns), of the same class as release 2.0's.
In ``shift`` the worst setup is the scan enable into a gate copy, with the
test period's margin.

3.2 Power
---------

``make power-breakdown`` on B2's sign-off run gives the power on the
sustained workload at the typical corner by group, against run F9's.

.. table:: Power by group (mW), typical corner

   ===================  ===========  ===========
   Group                Release 2.0  Baseline
   ===================  ===========  ===========
   Clock network        8.44         8.38
   Register clock pins  4.69         4.69
   Register data        0.64         0.63
   Logic                1.32         1.32
   SRAMs                5.86         5.86
   Pads                 13.31        13.31
   Total                34.26        34.20
   ===================  ===========  ===========

By unit the latency buffer draws 8.30 mW (5.84 of it in its SRAMs), the
clock tree above the leaves 4.00 mW, the alignment 1.45 mW, the matrix
1.05 mW and the top level's logic 1.02 mW. In the clock network the 878
clock gates draw 2.86 mW, the 1,137 inverters and 149 buffers above the
leaves 3.98 mW, and the 1,077 inverters and 118 buffers at the leaves
1.51 mW. The clock network draws 7.49 mW with every other net quiet, so
8.38 mW with the workload.

3.3 Clock trees
---------------

``make clock-report CLOCK_STAGE=final`` on the routed layout gives the
arrivals below, with release 2.0's (run V6's rebuild of F9's layout).

.. table:: Mean clock arrivals and skew (ns)

   =========  ==============  ==========  ==========  ==========  ==========  ==========  ==========
   Clock      Sinks           Slow, 2.0   Slow, B2    Fast, 2.0   Fast, B2    Skew slow   Skew fast
   =========  ==============  ==========  ==========  ==========  ==========  ==========  ==========
   clk_core   registers       2.305       2.301       1.019       1.016       1.826       0.825
   clk_rd     registers       2.361       2.414       0.991       1.022       0.673       0.291
   clk_rd     6 SRAMs         2.027       2.064       0.855       0.879       0.206       0.108
   dbus_clk   240 registers   1.278       1.278       0.534       0.550       0.391       0.168
   tbus_clk   237 registers   1.560       1.580       0.646       0.655       0.398       0.173
   spi_sclk   67 registers    1.170       1.196       0.494       0.504       0.008       0.007
   =========  ==============  ==========  ==========  ==========  ==========  ==========  ==========

The core mean is 2.301 ns at the slow corner, against the 2.0 ns asked for
release 2.0. The readout registers (1,594 with ``SEU_SEEN``'s) arrive
0.113 ns after the core registers at the slow corner and 0.006 ns after them
at the fast corner, so the slow corner is outside the 0.10 ns that release
2.0 asked. The skew of ``clk_core`` is again set by the divider ``div_q`` at
0.754 ns. The gated registers arrive at 2.322 ns on average, the free ones
at 2.029 ns, and the latest are the matrix's window registers behind copy 33
of ``u_cg_window`` (2.580 ns).

3.4 Hold cells
--------------

``make hold-census`` counts 578 hold and ECO cells, 90 fewer than F9's
668.

.. table:: Hold and ECO cells by class

   ============================  ===========  ========
   Class                         Release 2.0  Baseline
   ============================  ===========  ========
   Bus pins                      269          218
   Test capture                  189          156
   SRAM pins                     98           86
   Scan shift                    25           15
   Other                         35           46
   Other inputs                  \-           4
   Scan shift and test capture   \-           2
   No miss needs it              52           51
   Total                         668          578
   ============================  ===========  ========

3.5 Spare cells
---------------

The spare check on the final DEF finds 36 clusters of 16 cells (576
spares), every one complete, with every spare tied, and every standard cell
within 174 um of a spare of every type (MUX2 the worst), against 37
clusters and 179 um in F9. By type the worst distance is 168 um (NAND2),
170 (NOR2), 167 (inverter), 169 (flop), 174 (MUX2), 172 (XOR2), 170
(AND-OR-invert) and 170 um (buffer). Four of the 144 spare tie nets run a
jog on Metal4 (``spare_slice_t_06_lo0``, ``spare_trigger_01_lo0``,
``spare_trigger_03_lo0``, ``spare_trigger_04_lo0``). With every spare of
one type taken from one cluster, the worst reach of that type is 334 to
341 um (a cluster of ``pads`` or ``slice_c`` left out), which plan section
15 uses. That figure and the count of tie nets on Metal4 were read from the
final DEF by a short computation outside the project's checks (each cluster
left out in turn, and the reach of each type taken again), which measure L8
would add to the spare check.

3.6 Revision trial
------------------

``make revision-trial`` on B2's routed database moves bit 0 of the revision
code to its tie-high cell. The patch moved one load and routed 3 nets: the
new bit net of 6.2 um (4.9 um on Metal2, 1.3 um on Metal3) and the old one
of 3.2 um. The floorplan check reads 0x21 on the trial's DEF, and the mask
comparison finds Via1, Metal2, Via2 and Metal3 changed (with Metal3's fill),
as in release 2.0::

    58 layers compared, 5 differ: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler
    mask_compare: PASS no front-end layer differs

3.7 Cells, wire and picture
---------------------------

The size of the layout is given below against run F9.

.. table:: Size of the layout

   ==============================  ============  ============
   Figure                          Release 2.0   Baseline
   ==============================  ============  ============
   Cells at synthesis              19,225        19,216
   Registers                       4,108         4,109
   Placed cells (sign-off count)   \-            27,960
   Placed cell area                498,526 um2   497,238 um2
   Wire length                     1,726,690 um  1,750,239 um
   Utilization of the core         \-            57.1%
   Static IR drop, worst rail      0.36%         0.37%
   ==============================  ============  ============

.. image:: base_2_layout.png

The picture is the routed die of run B2 (``make final-picture``), drawn as
release 2.0's.

4. Run B1
=========

Run B1 ended in SIGNOFF PASS (28 checks passed, the lock check not
applicable in a clone without the locked copy beside it) with the same
layout figures as B2, and three project checks failed:

- The floorplan check counted one antenna diode that the router put on the
  ``scan_en`` tree as a load that is not a scan enable (4,988 loads for
  4,109 flops and 878 gates). The check now passes over antenna diodes and
  prints their count (commit ``9bbcc52``), and B2 finds one diode and
  passes.
- The document check failed because the bus plan and the pinout were still
  release 2.0's. Both were written again from B1's layout (commit
  ``a865d22``): the pinout gains the flop of ``SEU_SEEN`` in chain 4 (4,109
  scan flops), and the bus plan's lengths and slacks change.
- The views check failed as in B2.

5. What failed or went unchecked
================================

- The views check fails on B2's layout (section 3), a fault of its
  comparison by input clock. The views themselves were written and every
  other part of the check passed.
- Releases 2.0 and 2.1 were not run again. Their commits are unchanged and
  the README says how each is rebuilt.
- The check added after B2 (commit ``0d422d9``) ran in ``make bench`` and in
  CI's function checks, not in a whole sign-off run.
- The end of a readout reset has no fault that the new bench catches and the
  old one missed, the parity sweep exercises the formatter as the TMR sweep
  does, and plan section 4.3's 17 cycles cannot show in simulation without
  delays (section 2).
- The simulator takes the new value on paths from ``clk_core`` registers to
  ``clk_rd`` registers at a rising ``clk_rd`` edge, where the silicon, with
  hold met, takes the old one. ``seu_flag``, loaded from ``ERRORS`` at rising
  ``clk_rd`` edges, and the release of the readout and trigger resets are
  such paths. The bench judges them in the simulator's order, and sign-off
  timing covers the silicon's.
- The reach with one cluster's type used up and the tie nets on Metal4 come
  from a computation on the DEF outside the project's checks (section 3.5).
- The readout registers arrive 0.113 ns after the core registers at the slow
  corner, outside the 0.10 ns that release 2.0 asked for itself, and the
  core mean of 2.301 ns misses its 2.0 ns. Plan section 15 answers both.
