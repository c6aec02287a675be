.. ----------------------------------------------------------------------------
.. release_2_1.rst : metal revision 1 of release 2.0
.. ----------------------------------------------------------------------------

====================
Release 2.1 runs
====================

Release 2.1 is the first metal revision of release 2.0. It changes the
function in the metal and via layers of release 2.0 alone, by connecting
spare cells of release 2.0's base layers (plan section 14). It is built in
the requirements' ECO form: main's RTL, testbench, case data, constraints and
flow scripts are those of release 2.0, so that make rebuilds release 2.0's
layout, and the change is a patch in ``eco/`` that make applies to a copy of
the sources under ``build/rev_2_1/src``, a patch table (plan section 14.9)
that the metal-revision stage applies to release 2.0's final database, and a
sign-off configuration of its own (``signoff/cm_chip_2_1.toml``).

1. The request
==============

The readout system asked for one change of function and the revision code
that goes with it:

- ``SEU_SEEN`` in bit 5 of the event header byte H0: whether ``seu_flag`` was
  asserted since the previous event's header was loaded (for the first event
  after a readout reset or ``rst_n``, since that reset ended). The detector
  control system polls the SEU flag pin slowly, so an upset flagged and
  cleared between two polls left no trace in the data. The CRC-8 covers the
  bit, and bits 7:6 stay 0.
- ``CHIP_ID`` 0xCB11: base layer set 1, metal revision 1. Bit 0 of the
  revision code moves from its tie-low cell to its tie-high cell (plan section
  14.7), as ``make revision-trial`` showed on release 2.0, and takes no spare.

2. The specification and its review
===================================

Interface section 4.3 gives ``SEU_SEEN`` the cycles of ``BUSY_SEEN``:
``seu_flag`` in any ``clk_out`` cycle from the previous header load cycle up
to, and not including, this one counts, and its value in the header load
cycle counts for the next event. Section 5.2 gives ``seu_flag``'s timing,
which ``SEU_SEEN`` depends on (loaded at every rising ``clk_out`` edge, one
or two core cycles after ``ERRORS``), and section 7 the outcome of an
``ERRORS`` clear in a header load cycle. Section 8 carries the revision notes.

The text was reviewed once before the patch was made, by a reader who had only
the requirements and interface sections 4.2, 4.3, 5.2 to 5.4, 6 and 7. The
review found eight faults, rows E1 to E8 of the design review, each with its
failing case. The first text of the section 7 row was wrong (E1): it said
that a clear in a header load cycle sets ``SEU_SEEN`` in that event and the
next, which fails where ``ERRORS`` was already 0. Three findings were in text
that ``SEU_SEEN`` now depends on: an injection that changes no copy sets
nothing (E2), an injection that meets a correction writes the first copy only
(E3), and a parity mismatch stands until its register is written again (E5).
One is a limit of the design that a metal revision does not mend: an upset
set at a rising ``clk_out`` edge and cleared at the next core edge never
reaches ``seu_flag`` (E4), which SPI alone cannot make happen. The text was
fixed for all of them but E7's readout reset case, which is older than this
change and stays open.

3. The patch
============

No tool computes a functional patch, so the change was taken from the
patched RTL and mapped onto nets that release 2.0's netlist already holds
(plan section 14.9). Synthesis of the patched copy gives 19,237 cells and
4,109 registers (19,243 and 4,108 for release 2.0), and its netlist is the
equivalence reference of the patched layout. The nets were read from the
base's final database, with their polarity from the cells that drive them:

- ``seu_flag`` is the register output ``_011_``, true, beside the register
  file. The inverter ``rebuffer2083`` that it drives carries the complement
  towards the pad over Metal4 and Metal5, so it was not used.
- ``u_core/u_fmt/_0047_`` is the AND input of the busy flag's AND-OR, and is
  low in ``START`` alone, since the busy flag's next state is
  ``ro_busy | (BUSY_SEEN & ~START)`` and release 2.0 passed equivalence with
  it. ``_0014_`` is its inverter's input, so high in ``START``.
- ``shift[5]`` takes its next state from the NAND4 ``_2734_``, which is 0 in
  ``START``. Its output runs on Metal4, and its input C, ``_1035_``, on Metal2
  and Metal3 alone, so the term enters at input C.

Seven spares of three clusters and the tie-high cell of revision bit 0 do it,
each cluster the one nearest the logic that it joins.

.. table:: Spares used by the patch

   ==================  ==============  ==============  ==============  =====
   Cell                ``matrix_00``   ``readout_00``  ``slice_c_05``  Total
   ==================  ==============  ==============  ==============  =====
   sg13g2_dfrbp_1                      1                               1
   sg13g2_a21oi_1                      1                               1
   sg13g2_nand2_1                                      2               2
   sg13g2_inv_1                        1               1               2
   sg13g2_buf_2        1                                               1
   ==================  ==============  ==============  ==============  =====

The flop that holds ``SEU_SEEN`` (``spare_readout_00_dff0``) has its clock
pin on the readout leaf ``clknet_leaf_200__013_`` (five sinks before, six
after) and its ``RESET_B`` on ``net4086``, a readout reset net with three
loads before and four after. It stays out of the scan chains. The spare
buffer carries ``seu_flag`` 352 um into the readout region, the longest reach
of the patch. No path of the patch needed a hold cell.

4. The metal-revision stage
===========================

Release 2.0's sources and scripts stay as they were. Against commit
``3b42cd5``, ``git diff --stat 3b42cd5 -- rtl tb tests constraints flow``
lists the ECO stage of release 2.1 alone::

    flow/flow.mk               |  11 ++-
    flow/revision_2_1.mk       | 164 +++++++++++++++++++++++++++++++++++++++++++++
    flow/revision_2_1_stage.mk |  19 ++++++

``flow/revision_2_1.mk`` holds the patched sources, their synthesis, the base
check, the checks of the patched layout and the sign-off of both releases,
and ``flow/revision_2_1_stage.mk`` sets the metal-revision stage to release
2.1's table. ``flow/flow.mk``'s metal-revision stage gains two variables,
``PATCH_ROUTE_LAYERS`` (the routing-layer script, the flow's
``route_layers.tcl`` by default) and ``PATCH_FROZEN`` (the configuration whose
exceptions ``make patch-nets`` compares); with their defaults the stage and
the revision trial run as before, and no stage that builds release 2.0
reads them.

``make revision`` copies the sources, applies ``eco/release_2_1_rtl.patch``
and ``eco/release_2_1_tests.patch``, synthesizes the copy, checks the base and
runs the metal-revision stage. The base is release 2.0's final layout, which
main's own flow rebuilds, and the stage stops unless its final DEF has run
F9's SHA-256 (``runs/release_2_0_final_def.sha256``)::

    cm_chip.def: OK

The stage connects the table on the base's final database, destroys the wires
of every touched net, routes them again and writes the result as a flow
variant whose report and stream steps write the final DEF and GDS. The touched
nets are held to Metal2 and Metal3 (``tools/eco_route_2_1.tcl``, by the layout
tool's per-net routing layers)::

    eco_route: 22 patch nets on Metal2 and Metal3
    eco_patch: 8 outputs connected, 0 drivers kept, 2 loads moved, 21 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Two earlier tries did not keep the layers. A global top layer of Metal3 had
the detailed router route 7,289 nets anew whose wires lay above it
(DRT-9675, 35,393 violations left). Taking the capacity of Metal4 and Metal5
away in global routing routed clean but left 717 um of the patch nets on
Metal4 and Metal5.

The nets that differ from release 2.0 are listed below, as ``make patch-nets``
gives them, with the length on each layer after the change. Every net of the
table took Metal2 and Metal3 alone. The router moved two neighbours by one
track to reach a spare's pin (``net6792`` beside revision bit 0's tie-high
cell, ``write_c[3]`` beside the spare flop), with their Metal4 and Metal5
wires as they were. The open tie-high output ``u_rev/_01_`` changed its pins
but has no wire before or after. ``make patch-nets`` fails unless the 22
nets with wires equal the frozen exceptions of ``cm_chip_2_1.toml``::

    patch_nets: PASS the 22 changed nets are exactly the except list of signoff/cm_chip_2_1.toml

.. table:: Nets that differ from release 2.0 (um, make patch-nets on the layout of run F11)

   =============================  ========  ====  ======  =====  ======  ======  ======  ======
   Net                            State     Pins  Before  After  Metal2  Metal3  Metal4  Metal5
   =============================  ========  ====  ======  =====  ======  ======  ======  ======
   ``_011_``                      rerouted  4     33.3    297.5  65.2    232.4   0.0     0.0
   ``clknet_leaf_200__013_``      rerouted  7     59.9    90.7   49.0    41.6    0.0     0.0
   ``eco_h0_seu_n``               new       2     0.0     16.1   7.3     8.8     0.0     0.0
   ``eco_h0_term``                new       2     0.0     30.3   30.3    0.0     0.0     0.0
   ``eco_h0_term_n``              new       2     0.0     20.7   1.1     19.6    0.0     0.0
   ``eco_revision_bit0``          new       2     0.0     6.6    1.2     5.5     0.0     0.0
   ``eco_seu_flag``               new       2     0.0     455.8  110.2   345.6   0.0     0.0
   ``eco_seu_seen``               new       3     0.0     305.5  207.5   98.0    0.0     0.0
   ``eco_seu_seen_d``             new       2     0.0     11.0   11.0    0.0     0.0     0.0
   ``eco_seu_seen_dn``            new       2     0.0     3.1    3.1     0.0     0.0     0.0
   ``net4086``                    rerouted  5     56.3    106.3  50.8    55.5    0.0     0.0
   ``net6792``                    rerouted  9     125.1   125.1  51.6    73.6    0.0     0.0
   ``spare_matrix_00_lo3``        rerouted  1     2.3     0.0    0.0     0.0     0.0     0.0
   ``spare_readout_00_lo0``       rerouted  6     33.5    23.9   12.4    11.5    0.0     0.0
   ``spare_readout_00_lo2``       rerouted  5     13.3    13.5   8.9     4.6     0.0     0.0
   ``spare_slice_c_05_lo1``       rerouted  5     44.6    40.7   21.3    19.3    0.0     0.0
   ``spare_slice_c_05_lo2``       rerouted  8     20.7    19.7   13.4    6.3     0.0     0.0
   ``u_core/u_fmt/_0014_``        rerouted  4     13.6    186.3  161.0   25.3    0.0     0.0
   ``u_core/u_fmt/_0047_``        rerouted  7     54.5    140.0  63.5    76.5    0.0     0.0
   ``u_core/u_fmt/_1035_``        rerouted  2     91.0    85.4   6.8     78.6    0.0     0.0
   ``u_core/u_lbuf/write_c[3]``   rerouted  4     520.6   521.5  45.0    20.7    394.4   61.3
   ``u_core/u_regs/_0882_``       rerouted  1     4.3     0.0    0.0     0.0     0.0     0.0
   =============================  ========  ====  ======  =====  ======  ======  ======  ======

The 22 nets took 1,073 um of route in release 2.0 and take 2,500 um now.

5. Fill and masks
=================

``chip_fill.py`` keeps the base's fill and draws Metal1 to Metal5 fill again
only in a window of 4 um around routing that differs from the base's. ``make
mask-compare`` XORs every layer of release 2.0's GDS (the rebuilt base) with
release 2.1's. Nine of 58 layer and datatype pairs differ, all of them metal,
via or their fill, and no front-end layer::

    58 layers compared, 9 differ: Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler
    mask_compare: PASS no front-end layer differs

.. table:: Layers that differ between release 2.0 and 2.1 (make mask-compare on the layout of run F11)

   ==============  =======  ==============  ============
   Layer           GDS      XOR area (um2)  XOR polygons
   ==============  =======  ==============  ============
   Metal2          10/0     152.5           73
   Metal2 fill     10/22    909.4           623
   Via1            19/0     0.7             26
   Via2            29/0     3.5             98
   Metal3          30/0     214.0           48
   Metal3 fill     30/22    893.0           765
   Via3            49/0     0.07            2
   Metal4          50/0     2.1             1
   Metal4 fill     50/22    30.0            30
   ==============  =======  ==============  ============

The revision takes six masks: Via1, Metal2, Via2, Metal3, Via3 and Metal4.
Via3 and Metal4 change only because the tie net ``spare_readout_00_lo0``,
which the spare flop leaves, had a Metal4 jog of 10 um with its two vias in
the base, and a net routed again loses its old wire. Three of the base's 148
tie nets have such a jog. A flop of a nearby cluster whose tie net has none
(``matrix_01``, 220 um from the formatter) would have kept the revision to
four masks, at the cost of longer wires. Metal5, Via4 and the top metals are
unchanged.

6. Timing of the patched paths
==============================

Every path through the patch has a large margin, because the flag, its
register and H0 run on the readout clock (12.475 ns). The table gives the
flow's timing of the endpoints that the patch reaches, in both modes at the
slow and fast corners (``make flow-timing`` in ``make revision-checks``, one
corner a session, on the layout of run F11), beside release 2.0's.

.. table:: Slack of the patched endpoints (ns, flow timing; release 2.0 in brackets)

   =======================  =====  ======  ===============  ===============  ===============  ===============
   Endpoint                 Mode   Corner  Setup            Hold             Setup, 2.0       Hold, 2.0
   =======================  =====  ======  ===============  ===============  ===============  ===============
   ``SEU_SEEN`` flop D      func   slow    10.483           0.677            \-               \-
   ``SEU_SEEN`` flop D      func   fast    11.597           0.220            \-               \-
   ``shift[5]`` D           func   slow    4.056            1.228            4.056            1.235
   ``shift[5]`` D           func   fast    9.303            0.427            9.303            0.448
   ``seu_flag`` pin         func   slow    3.892            1.600            4.242            1.330
   ``seu_flag`` pin         func   fast    5.925            0.375            6.032            0.293
   ``rdata[0]`` D           func   slow    1.591            0.892            1.591            0.892
   ``rdata[0]`` D           func   fast    4.461            0.289            4.461            0.289
   ``SEU_SEEN`` flop D      shift  slow    48.008           0.677            \-               \-
   ``SEU_SEEN`` flop D      shift  fast    49.122           0.220            \-               \-
   ``shift[5]`` D           shift  slow    41.581           1.228            41.581           1.235
   ``shift[5]`` D           shift  fast    46.828           0.427            46.828           0.448
   ``seu_flag`` pin         shift  slow    30.941           7.451            31.292           7.180
   ``seu_flag`` pin         shift  fast    36.107           2.883            36.214           2.801
   =======================  =====  ======  ===============  ===============  ===============  ===============

The pin ``seu_flag`` loses 0.35 ns of setup at the slow corner, because the
register's output now also drives 297 um of wire to the spare buffer, and
gains hold. The worst setup path of ``shift[5]`` still comes from the state
register and loses 0.6 ps, and its worst hold path now starts at the new
flop. ``rdata[0]``, whose revision bit now comes from the tie-high cell, keeps
its slacks. No spare buffer went to a hold repair.

7. Tests
========

The test patch (``eco/release_2_1_tests.patch``) keeps every run and check of
release 2.0's bench and adds, in every event of every run, a check of
``SEU_SEEN`` against ``seu_flag`` as seen at the pin, followed per
``clk_out`` cycle since the previous header load cycle as the bench already
follows ``ro_busy`` for ``BUSY_SEEN``; the CRC is taken again with both
flags. The case data can also require an event's ``SEU_SEEN`` set or clear,
whatever the exact header load cycles are. The bench gains a plusarg
``+cases=DIR`` for the patched copy's case files, and ``regs`` reads
``CHIP_ID`` 0xCB11. The model and the generator change, and every case file
regenerates byte for byte. The cases added:

- ``seu``: a readout reset alone with ``seu_flag`` standing and an L1A in
  the first crossing after it; a readout reset with ``ERRORS`` cleared inside
  it; a TMR error and a parity error (the register written again, then
  ``ERRORS`` cleared) each raised and cleared between two headers; five
  injections that change nothing (E2); and two sweeps of nine points, one
  core cycle apart, of an ``ERRORS`` clear and of a TMR injection across the
  header load cycle (E1), whose hits the run counts and requires.
- ``resets``: a TMR error, then ``rst_n`` in mid-traffic with the flag
  standing, with an L1A in the pairing crossing; a readout reset with the
  flag standing; then ``ERRORS`` cleared.
- ``queue_loss``: an L1A in the pairing crossing after ``rst_n``.

.. table:: SEU_SEEN counts of the patched bench on the patched RTL

   ==========  ===========  ===========  =================  ====================  ==================
   Run         Set / clear  First after  Flag rose and      Rose / fell at a      Load cycle only
                            a reset,     fell inside a      load cycle
                            set / clear  window
   ==========  ===========  ===========  =================  ====================  ==================
   seu         51 / 25      1 / 2        6                  2 / 2                 2
   resets      9 / 40       1 / 7        0                  0 / 0                 0
   queue_loss  3 / 202      0 / 2        0                  0 / 0                 0
   ==========  ===========  ===========  =================  ====================  ==================

The whole bench of twelve runs took 14.1 s of RTL simulation in run V6, as
the sign-off command times it, within the 40 s allowed.

The added checks were seen to fail. On release 2.0's RTL, unpatched, every run
that reaches an SEU case fails, ``regs`` among them, and the other eight
pass::

    regs: SPI frame to 0x00: read 0xcb10, expected 0xcb11
    seu: event L1 ID 2: SEU_SEEN = 0, seu_flag since the previous header load gives 1
    resets: event L1 ID 18: SEU_SEEN = 0, seu_flag since the previous header load gives 1
    queue_loss: event L1 ID 1: SEU_SEEN = 0, seu_flag since the previous header load gives 1

Faults planted in copies of the patched RTL were each caught:

.. table:: Planted faults in the new logic

   ========================================  ===================  =================================================================
   Fault                                     Runs failing         First failing line
   ========================================  ===================  =================================================================
   flag kept at the header load              resets, seu          seu: event L1 ID 5: SEU_SEEN = 1, ... gives 0
   ``seu_flag`` taken one cycle late         seu                  seu: event L1 ID 14: SEU_SEEN = 1, ... gives 0
   bits 5 and 4 swapped                      all twelve           event L1 ID 0: BUSY_SEEN = 0, ro_busy ... gives 1
   flag without its reset                    resets, seu,         seu: event L1 ID 0: SEU_SEEN = 1, ... gives 0
                                             queue_loss
   load cycle's own flag counted             seu                  seu: event L1 ID 39: SEU_SEEN = 1, ... gives 0
   every CONTROL or LATENCY injection        seu                  seu: seu_flag = 1, expected 0
   sets ``ERRORS.TMR``
   ========================================  ===================  =================================================================

The load-cycle fault passed the first version of the bench, which then gained
the TMR injection sweep, and the injection fault passed until the injections
that change nothing were added.

The mutants of the patched RTL's draw were run on the bench of the test
patch: 26 of 30 caught (bar 26) and 20 of 20 in control (bar 14). The four
survivors are release 2.0's (``runs/release_2_0.rst``, section 11), none of
them in the new logic.

8. Sign-off
===========

Run F11 is ``signoff run signoff/cm_chip_2_1.toml --record`` on the patched
layout in the work tree, with the sources of commit ``75c64b0`` (the test
patch before the injections that change nothing were added) and fourteen
threads. It ended in SIGNOFF PASS after 80 minutes and wrote the revision's
figures to ``runs/signoff.csv`` beside release 2.0's (commit ``bb2ab38``,
whose message still names the run R1)::

    PASS  bench        18 of 18 items passed, 30 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  frozen       19 of 19 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 502 s
    PASS  rtl          6 of 6 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 1598 s
    PASS  lvs          22 of 22 items passed, 3056 s
    PASS  drc          3 of 3 items passed, 4784 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cm_chip_2_1: 30 passed; not applicable: rebuilt, levels, faults, record

The goals held the revision to run V5: setup 1.1334 ns (at least 1.08), hold
0.016654 ns (at least 0.0117) and power 34.264 mW (at most 34.56). The
mutants of the patched RTL's draw were caught 26 of 30 and 20 of 20 in
control, with release 2.0's four survivors, and coverage reached 99.11% of
lines and 98.99% of branches.

The frozen check holds the base layers, pins, pad order, outline and ports to
release 2.0's and every metal and via layer but for the 22 nets of the except
list, and found 0 cells added, removed, resized or moved. The equivalence
check proved the patched netlist equal to the resynthesized patched RTL, with
the spare flop paired to ``SEU_SEEN``, and the gate simulation ran every run
of the patched bench on the patched synthesized and final netlists from three
random starts and from all ones.

Run V6 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``bb2ab38``, with ``build/`` empty and an empty ``HOME``. It rebuilt
release 2.0 from main's files, checked its final DEF against run F9's,
patched it and ran the sign-off command on both configurations side by side
(``cm_chip`` on eight cores, ``cm_chip_2_1`` on seven)::

    SIGNOFF PASS cm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        18 of 18 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  frozen       19 of 19 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 2793 s
    PASS  lvs          22 of 22 items passed, 3346 s
    PASS  drc          3 of 3 items passed, 3751 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cm_chip_2_1: 31 passed; not applicable: rebuilt, levels, faults

Every project check passed on both layouts, and the target ended clean after
86 minutes. The checks of the patched layout::

    check_floorplan: all passed
    spare_check: PASS 37 clusters, 592 spare cells, 7 connected as the patch table gives, worst distance 244 um (sg13g2_nand2_1) beyond 200 um
    scan_flush: PASS 8 chains, 4108 scan flops, 642 cycles at 50 ns
    xcheck netlist: exit 0 after 1 s
    eqcheck: exit 0 after 9 s
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS
    patch_nets: PASS the 22 changed nets are exactly the except list of /work/v6/signoff/cm_chip_2_1.toml
    mask_compare: PASS no front-end layer differs

The floorplan check read 0xCB11 on the patched DEF and 0xCB10 on release
2.0's, and the scan flush found the new flop outside the chains (4,108 scan
flops, as in release 2.0). The bench of the final test patch passed on the
patched RTL and on both patched netlists in V6, with 14.1 s of RTL
simulation, and its mutants were caught 26 of 30 and 20 of 20 in control,
with the same four survivors. Coverage of the patched RTL reached 99.11% of
lines and 98.99% of branches.

.. table:: Checksums of run V6's layouts (SHA-256)

   ===============================  ==================================================================
   File                             SHA-256
   ===============================  ==================================================================
   release 2.0 final DEF            dae3ec00f170d0fcefd13366df871667f9ea22b4df1f699ace203e65cd603920
   release 2.1 final DEF            e3ef470917e9071325b6bac8ddb1fa67e1abb9d6a488c7923658f5e2c0d8c223
   release 2.1 synthesized netlist  be1c0e2a4e057ed3e2802a68e38459633db6f2070a6f8ea5aa412340f40ba566
   ===============================  ==================================================================

Release 2.0's final DEF equals run F9's, and release 2.1's final DEF and
synthesized netlist equal run F11's. The GDS files carry the date of their
writing in their library and cell headers; with those dates set to zero,
release 2.0's GDS equals run V5's and release 2.1's equals run F11's.

9. Release 2.0 against release 2.1
==================================

Release 2.0's figures are those of run V5 (``runs/signoff.csv``), release
2.1's those of run F11. The wire length is the sign-off command's.

.. table:: Release 2.0 against release 2.1

   ==========================================  ================  ================
   Figure                                      Release 2.0       Release 2.1
   ==========================================  ================  ================
   Function                                    H0 bits 7:5 0,    ``SEU_SEEN`` in
                                               ``CHIP_ID``       H0 bit 5,
                                               0xCB10            ``CHIP_ID``
                                                                 0xCB11
   Cells added, removed, resized, moved        \-                0, 0, 0, 0
   Nets rerouted                               \-                22
   Masks changed                               \-                Via1 to Via3,
                                                                 Metal2 to Metal4
   Setup, worst (ns)                           +1.133            +1.133
   Hold, worst (ns)                            +0.017            +0.017
   Power on the workload (mW)                  34.258            34.264
   Wire length (mm)                            1,726.7           1,728.1
   Timed endpoints                             32,149            32,153
   Free spares                                 592               585
   Worst reach of a free spare (um)            179               244
   ==========================================  ================  ================

Setup is release 2.0's to the picosecond and hold 0.01 ps less, since no
worst path runs through the patch. The power rises by 6 uW, the new register
and its 2.5 mm of nets, and the wire length by the 1,427 um that the patch
adds. The four new timed endpoints are the spare flop's.

.. table:: Free spares and their reach after the patch (make spare-check on F11's layout)

   ==================  ======  =====  ====================  ====================
   Cell                Before  After  Worst distance,       Worst distance,
                                      release 2.0 (um)      release 2.1 (um)
   ==================  ======  =====  ====================  ====================
   ``sg13g2_dfrbp_1``  74      73     171                   171
   ``sg13g2_mux2_1``   37      37     179                   179
   ``sg13g2_xor2_1``   37      37     173                   173
   ``sg13g2_nand2_1``  74      72     173                   244
   ``sg13g2_nor2_1``   74      74     169                   169
   ``sg13g2_inv_1``    74      72     168                   168
   ``sg13g2_a21oi_1``  37      36     170                   239
   ``sg13g2_buf_2``    37      36     167                   239
   ``sg13g2_tielo``    148     148    165                   165
   ==================  ======  =====  ====================  ====================

10. Checks seen to fail
=======================

Each check that release 2.1 added was run once on a bad input:

- The base check, with one digit of the recorded SHA-256 changed:
  ``cm_chip.def: FAILED`` and ``revision: the base is not release 2.0's final
  layout``, and make stopped.
- ``make patch-nets`` against a copy of the configuration whose except list
  left out ``net6792`` and named an unchanged tie net: ``patch_nets: FAIL the
  changed nets and the except list differ (1 not listed, 1 listed but
  unchanged)``.
- The design file of the copy, with a file that does not exist:
  ``revision_design: build/rev_2_1/src/rtl/cm_missing.sv does not exist``.
- The spare check's self-test on the patched DEF with release 2.1's table: a
  patched spare moved back to its tie, ``spare_matrix_00_buf0 A is on
  spare_matrix_00_lo0, the patch table gives _011_``.
- The document check of the patched layout against release 2.0's bus plan,
  before ``doc/bus_plan_2_1.rst`` existed: ``doc_check: FAIL doc/bus_plan.rst
  differs ... (12 lines changed)``.
- The frozen check, with the tie-high's net (which has no wire) in the except
  list: ``frozen.except names that match no change: u_core/u_regs/u_rev/_01_``.
- The bench's new checks, on release 2.0's RTL and on six planted faults
  (section 7).

11. What failed or went unchecked
=================================

- A first run of the revision's project checks took the patched layout's
  folder as the flow's own, and a make called inside the document check,
  which does not inherit make's ``-o``, rebuilt release 2.0's flow there over
  the patched files. The checks now point the final layout's names at the
  patched files and leave the flow folder as it is, and that run's results
  were thrown away.
- The review findings E3 and E4 have no run, since the pins cannot make
  them, and E7's readout reset case is not stated (design review).
- The testbench follows the end of a readout reset only within the window of
  interface section 6, and sweeps the header load cycle with the TMR bit
  alone.
- The kit's extra DRC rules were left out by the release form of the command
  (above 10,000 cells), as in run V5; run F11 ran them (DRC with the extra rules in 4,784 s).
- The antenna deck with the credit for diodes removed was not run by hand on
  release 2.1's GDS.
