.. ----------------------------------------------------------------------------
.. release_1_2.rst : metal revision of release 1.1
.. ----------------------------------------------------------------------------

====================
Release 1.2 runs
====================

Release 1.2 is the chip's first metal revision. It changes the function in
the metal and via layers of release 1.1 alone, by connecting spare cells
that release 1.1 put into the base layers (plan section 14). Cells, their
places and orientations, the fill cells and the front-end fill, the pads,
outline, clocks, constraints, locked limits and every target stay those of
release 1.1.

1. The request
==============

The readout system asked for two changes after the RTL freeze:

- ``BUSY_SEEN`` in bit 4 of the event header byte H0: whether ``ro_busy``
  was asserted in any ``clk_out`` cycle since the previous event's header
  load cycle (interface, section 4.3). The load cycle's own ``ro_busy``
  counts for the next event, a chip or readout reset clears the flag, and
  the CRC covers the bit.
- The revision in ``CHIP_ID``: [15:8] the chip (0xCB), [7:0] the revision,
  so that software tells a metal revision from its base. It reads 0xCB02 in
  release 1.2 and 0xCB01 in releases 1.0 and 1.1 (interface, section 5.2).

The interface carries both with revision notes in its section 8, the design
review table row C1, and the model and testbench check them from the pins
(``BUSY_SEEN`` against ``ro_busy`` in every event of every run, a sweep of
``ro_busy`` across the load cycle in ``l1a_busy``, the first event after
every reset in ``resets``, ``CHIP_ID`` in ``regs`` and ``seu``). The RTL
change is one register and one term in ``cm_formatter`` and the constant in
``cm_regs``. Resynthesis gives 21,778 cells as sign-off counts them (21,777
before); its netlist is the equivalence reference of the patched layout.

2. The base
===========

``make base`` unpacks commit ``c1dd268`` (release 1.1) into
``build/base/src`` and runs that commit's own ``make final`` with eight
threads. Its final DEF must equal run F7's, whose SHA-256 is recorded in
``runs/release_1_1_final_def.sha256``; a clone without the commit stops with
a plain message. On this machine the rebuild took 15 minutes::

    cd .../build/base/src/build/flow/final && sha256sum --strict -c .../runs/release_1_1_final_def.sha256
    cm_chip.def: OK

3. The patch
============

No tool computes a functional patch, so the changed logic was taken from the
resynthesized netlist and mapped by hand onto nets that the base netlist
already holds (plan section 14.5). The formatter's ``START`` state is
decoded on ``u_core/u_fmt/_0072_`` and its complement on ``_0073_``, the old
next state of ``shift[4]`` is ``_1032_`` and is 0 in ``START``, the register
index 0 is ``u_core/u_regs/_1050_`` low and ``~read_go`` is ``_1062_``. The
patch table takes nine spares of two clusters, each the nearest to the logic
it joins: ``slice_c_03`` (52 um from ``shift[4]``) for the flag and
``trigger_00`` (162 um from ``rdata[0]``) for the identifier.

.. table:: Spares used by the patch

   ==============  ==================  ==================  =====
   Cell            ``slice_c_03``      ``trigger_00``      Total
   ==============  ==================  ==================  =====
   sg13g2_dfrbp_1  1                                       1
   sg13g2_nand2_1  2                   1                   3
   sg13g2_nor2_1                       2                   2
   sg13g2_inv_1    1                   1                   2
   sg13g2_a21oi_1  1                                       1
   ==============  ==================  ==================  =====

The flop that holds ``BUSY_SEEN`` (``spare_slice_c_03_dff0``) has its
``RESET_B`` moved from its tie to ``net4021``, the readout reset of
``shift[4]``, and its clock pin from its own core-tree leaf to
``clknet_leaf_59__013_``, the readout leaf of ``shift[4]``, which had five
sinks and now has six. It stays out of the scan chains. Its old leaf,
``clknet_leaf_320__016_``, is left driving nothing, as are the two old
inverters ahead of ``rdata[0]`` and ``rdata[1]``, since no cell may be
removed.

Run M1, the first patch, read ``_010_`` as ``ro_busy`` through a spare
inverter. Gate simulation of the patched netlist failed 8 of 11 runs with
every event's ``BUSY_SEEN`` set::

    BENCH FAIL ro_latency: event L1 ID 1: BUSY_SEEN = 1, ro_busy since the previous header load gives 0 (at 9983919 ps)

and both equivalence checks found the new register without a partner
(``shift[4]`` differing). The register of ``ro_busy`` resets to 1, so
synthesis stores its complement in a reset-to-0 flop, and ``_010_`` is
``~ro_busy``. Run M2 takes ``_010_`` straight into the NAND2 that forms the
next state, which needs one inverter fewer; its gate simulation passed 22 of
22 items and both equivalence checks passed.

4. The ECO stage
================

``make patch`` reads the patch table from the plan, opens the base's final
database in the layout tool, starts an incremental global route, clears
dont_touch on the spares used and their tie nets, moves each pin to the net
that the table gives, destroys the wires of every net that lost or gained a
pin, ends the incremental global route and runs the detailed router. It
wrote the result as ``6_1_fill.odb`` of flow variant ``rev2``, from which
the flow's report and stream steps write the final DEF and GDS::

    eco_patch: 9 spares connected, 3 loads moved, 27 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The detailed route took 2 seconds. Sign-off's frozen check found no cell
added, removed, resized or moved, and 27 nets rerouted, the ones the patch
touches; ``make patch-nets`` lists the same 27 nets from the two DEFs.

.. table:: Route length of the nets that differ from release 1.1 (um, from make patch-nets on run M2)

   =========================  ========  ====  ======  =====  ======  ======  ======  ======
   Net                        State     Pins  Before  After  Metal2  Metal3  Metal4  Metal5
   =========================  ========  ====  ======  =====  ======  ======  ======  ======
   ``_010_``                  rerouted  4     21.0    763.3  23.0    282.3   159.8   298.3
   ``clknet_leaf_320__016_``  rerouted  1     4.6     0.0    0.0     0.0     0.0     0.0
   ``clknet_leaf_59__013_``   rerouted  7     53.6    105.1  19.9    15.5    49.9    19.7
   ``eco_busy_hold_n``        new       2     0.0     7.9    3.2     4.7     0.0     0.0
   ``eco_busy_seen``          new       3     0.0     21.7   10.8    10.9    0.0     0.0
   ``eco_busy_seen_d``        new       2     0.0     17.9   10.5    7.4     0.0     0.0
   ``eco_chip_id_idle``       new       2     0.0     17.5   3.2     14.3    0.0     0.0
   ``eco_chip_id_read``       new       3     0.0     6.7    1.5     5.2     0.0     0.0
   ``eco_h0_flag``            new       2     0.0     54.6   19.7    18.1    16.8    0.0
   ``eco_h0_flag_n``          new       2     0.0     1.8    1.8     0.0     0.0     0.0
   ``eco_rdata0_d``           new       2     0.0     234.1  28.5    14.8    94.6    96.3
   ``eco_rdata1_d``           new       2     0.0     248.7  0.2     6.2     150.2   92.0
   ``net4021``                rerouted  9     103.0   118.8  65.5    53.3    0.0     0.0
   ``spare_slice_c_03_lo0``   rerouted  7     26.7    26.7   13.6    13.0    0.0     0.0
   ``spare_slice_c_03_lo1``   rerouted  5     26.0    18.2   13.6    4.6     0.0     0.0
   ``spare_slice_c_03_lo2``   rerouted  4     10.8    12.6   5.1     7.6     0.0     0.0
   ``spare_trigger_00_lo1``   rerouted  4     24.3    11.5   8.2     3.4     0.0     0.0
   ``spare_trigger_00_lo2``   rerouted  6     14.6    14.1   10.3    3.8     0.0     0.0
   ``u_core/u_fmt/_0072_``    rerouted  6     65.0    242.9  39.3    31.7    122.4   49.6
   ``u_core/u_fmt/_0073_``    rerouted  6     394.2   394.3  72.7    56.7    248.1   16.8
   ``u_core/u_fmt/_1032_``    rerouted  2     59.0    38.0   17.8    20.2    0.0     0.0
   ``u_core/u_regs/_1050_``   rerouted  6     132.0   341.2  3.9     68.8    133.0   135.7
   ``u_core/u_regs/_1062_``   rerouted  7     151.6   402.8  16.8    33.8    237.5   114.7
   ``u_core/u_regs/_1071_``   rerouted  3     2.5     236.0  17.9    45.4    104.6   68.1
   ``u_core/u_regs/_1072_``   rerouted  1     2.9     0.0    0.0     0.0     0.0     0.0
   ``u_core/u_regs/_1102_``   rerouted  3     2.8     267.2  0.7     9.5     151.1   105.8
   ``u_core/u_regs/_1103_``   rerouted  1     15.7    0.0    0.0     0.0     0.0     0.0
   =========================  ========  ====  ======  =====  ======  ======  ======  ======

The 27 nets took 1,110 um of route in release 1.1 and take 3,604 um now. The
longest is ``_010_`` (763 um), since the register of ``ro_busy`` stands
593 um from ``slice_c_03``, then the four nets between the register file
and ``trigger_00`` (234 to 403 um). The nets that lose their last load keep
no wire.

5. Fill and masks
=================

``chip_fill.py``, given the base's final GDS and its routed GDS, keeps every
fill shape of the base and draws Metal1 to Metal5 fill again only in a
window 4 um around the routing that differs from the base's; Activ, GatPoly
and the top metals keep the base's fill as it is. On M2 it took 1.5 minutes
against 8 for a whole fill::

    Metal1: 0.0 um2 of routing differ from the base, window 0 um2
    Metal2: 56.3 um2 of routing differ from the base, window 3015 um2
    Metal3: 123.1 um2 of routing differ from the base, window 4675 um2
    Metal4: 376.4 um2 of routing differ from the base, window 13375 um2
    Metal5: 269.8 um2 of routing differ from the base, window 11714 um2

``make mask-compare`` XORs every layer of release 1.1's GDS (the rebuilt
base) with release 1.2's. Twelve of 58 layer and datatype pairs differ, all
of them metal and via; every layer below Metal1, Metal1 itself and the top
metals are unchanged. The metal revision therefore takes eight masks: Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

.. table:: Layers that differ between release 1.1 and 1.2 (make mask-compare on run M2)

   ==============  =======  ==================  ============
   Layer           GDS      XOR area (um2)      XOR polygons
   ==============  =======  ==================  ============
   Metal2          10/0     64.4                77
   Metal2 fill     10/22    414.6               341
   Via1            19/0     1.1                 35
   Via2            29/0     3.4                 95
   Metal3          30/0     171.2               71
   Metal3 fill     30/22    425.0               353
   Via3            49/0     1.9                 52
   Metal4          50/0     342.0               42
   Metal4 fill     50/22    1,631.1             1,024
   Via4            66/0     1.2                 34
   Metal5          67/0     216.0               17
   Metal5 fill     67/22    1,699.4             1,168
   ==============  =======  ==================  ============

The comparison was seen to fail on a bad input, release 1.0's GDS (rebuilt
from commit ``37cf606``) against release 1.1's, whose base layers differ by
the spare cells::

    Activ.drawing              1/0  yes        mask          191518.482        176469         0  differs
    GatPoly.drawing            5/0  yes        mask          189560.631        181696         0  differs
    Cont.drawing               6/0  yes        mask           32561.360       1275741         0  differs
    58 layers compared, 25 differ: ...
    mask_compare: FAIL front-end layers differ: Activ.drawing, Activ.filler, GatPoly.drawing, GatPoly.filler, Cont.drawing, pSD.drawing, NWell.drawing, Recog.diode

and a copy of release 1.1's GDS with 52 um2 added on Metal2 and 91.17 um2
changed on Metal3 gave exactly those two layers and areas.

6. Sign-off
===========

Run M2 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree, with the
base built by ``make base``. The sign-off command ended in SIGNOFF PASS with
the revision's configuration, both modes at the three corners, the frozen
check and the locked die goal included::

    PASS  frozen       19 of 19 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  gatesim      22 of 22 items passed, 278 s
    PASS  rtl          6 of 6 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 1698 s
    PASS  lvs          22 of 22 items passed, 2962 s
    PASS  drc          3 of 3 items passed, 4365 s
    SIGNOFF PASS cm_chip_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds every metal and via layer to the base's except the 27
nets of the patch, each listed with its reason in
``signoff/cm_chip_rev2.toml``, and found 0 cells added, removed, resized or
moved. The equivalence check proved the patched netlist equal to the
resynthesized RTL with the new register paired, and the gate simulation ran
every testbench run on the patched netlist from random starts. DRC ran the
kit's deck with its extra rules and density (Activ 40.42%, GatPoly 18.50%,
Metal1 to Metal5 47.08 to 54.72%, as in release 1.1).

Every project check that ``make signoff`` runs after the command passed on
the patched layout::

    check_floorplan: all passed
    spare_check: PASS 36 clusters, 540 spare cells, 9 connected as the patch table gives, worst distance 263 um (sg13g2_nor2_1) beyond 200 um
    27 nets differ; route length 1110.4 um before, 3603.7 um after (um, layers after the change)
    scan_flush: PASS 8 chains, 4076 scan flops, 638 cycles at 50 ns
    eqcheck: exit 0
    mask_compare: PASS no front-end layer differs
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps

but for the hand-off views, whose check stopped at its first part::

    views_check: identity: FAIL cannot run: .../build/signoff/cm_chip/report.json: 2 inputs ending in .def

The sign-off run of a metal revision also reads the frozen table's start DEF,
and the check took a second DEF among its inputs as an error. It now compares
the DEF at the views' own path. Run again on M2's layout and sign-off run,
every part of the views check passed (identity, abstract, netlist,
parasitics, constraints and the models at three corners), and the largest
difference of the flow's timing from sign-off's was 11 ps (SRAM pins, setup,
slow). The hold census counts 1,127 hold and ECO cells, as in release 1.1.

The spare check names the three types whose free spares no longer reach
every standard cell within 200 um as notes, not failures (plan section
14.6)::

    sg13g2_nand2_1 worst distance 255 um exceeds 200 um
    sg13g2_nor2_1 worst distance 263 um exceeds 200 um
    sg13g2_a21oi_1 worst distance 256 um exceeds 200 um

7. Clean runs F8 and V3
=======================

Runs F8 and V3 started together from clean clones of commit ``80b572c``,
which holds M2's figures in ``runs/signoff.csv`` and the views check as it
now stands, each with an empty build folder and an empty ``HOME``, on cores
of its own (eight and seven), both with eight threads. Each rebuilt the base
from commit ``c1dd268`` (``cm_chip.def: OK``), synthesized the RTL, patched,
and wrote a final DEF equal, byte for byte, to M2's.

Run F8 is ``make signoff SIGNOFF_FLAGS=--record``. The sign-off command
ended in SIGNOFF PASS with the kit's extra DRC rules, and the figures it
wrote equal M2's, so ``runs/signoff.csv`` is unchanged::

    PASS  frozen       19 of 19 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  lvs          22 of 22 items passed, 3116 s
    PASS  drc          3 of 3 items passed, 4852 s
    SIGNOFF PASS cm_chip_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Run V3 is ``make signoff SIGNOFF_FLAGS=--release``, the release form, whose
record check holds the run to ``runs/signoff.csv``::

    PASS  frozen       19 of 19 items passed, 361 s
    PASS  gatesim      22 of 22 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  lvs          22 of 22 items passed, 3122 s
    PASS  drc          3 of 3 items passed, 3676 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cm_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults

In its release form the command left the kit's extra DRC rules out, as its
note says, for a design of over 10,000 cells; F8 and M2 ran them on the same
layout. Every project check that ``make signoff`` runs after the command
passed in V3, so the target ended clean after 80 minutes, the base rebuild
included::

    check_floorplan: all passed
    spare_check: PASS 36 clusters, 540 spare cells, 9 connected as the patch table gives, worst distance 263 um (sg13g2_nor2_1) beyond 200 um
    27 nets differ; route length 1110.4 um before, 3603.7 um after (um, layers after the change)
    scan_flush: PASS 8 chains, 4076 scan flops, 638 cycles at 50 ns
    eqcheck: exit 0 after 12 s
    mask_compare: PASS no front-end layer differs
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS

Every project check passed in F8 as well, and its target ended clean after
100 minutes, of which DRC with the extra rules took 81.

Commit ``80b572c`` is release 1.2, named in the README's release table.

8. Release 1.2 against release 1.1
==================================

Release 1.1's figures are those of run F7, release 1.2's those of run F8.
The wire length is sign-off's.

.. table:: Release 1.2 against release 1.1

   ==========================================  ===============  ===============
   Figure                                      Release 1.1      Release 1.2
   ==========================================  ===============  ===============
   Function                                    H0 bits 7:4 0,   ``BUSY_SEEN`` in
                                               ``CHIP_ID``      H0 bit 4,
                                               0xCB01           ``CHIP_ID``
                                                                0xCB02
   Cells added, removed, resized, moved        -                0, 0, 0, 0
   Nets rerouted                               -                27
   Masks changed                               -                Via1 to Via4,
                                                                Metal2 to Metal5
   Registers                                   4,076 and 72     4,077 and 71
                                               spare flops      spare flops
   Placed cells, as sign-off counts            28,501           28,501
   Setup, func, slow (ns)                      +0.670           +0.670
   Setup, shift, slow (ns)                     +28.883          +28.883
   Hold, func, fast (ns)                       +0.022           +0.022
   Hold, shift, fast (ns)                      +0.016           +0.016
   Power on the workload (mW)                  61.108           61.109
   Static IR drop, worst rail                  0.82%            0.82%
   Wire length (mm)                            1,699.5          1,702.0
   Vias                                        215,679          215,758
   Timed endpoints                             29,351           29,355
   Free spares                                 540              531
   Worst reach of a free spare (um)            177              263
   ==========================================  ===============  ===============

Setup and hold moved by less than 1 ps, the power on the workload by 5 uW
and the wire length by the 2,493 um that the patch adds. In the functional mode the paths through the patch have at
least 0.16 ns of hold slack at the fast corner and 0.86 ns of setup slack at
the slow corner (``rdata[1]``), as the flow's timer gives them on M2's
layout, so no spare buffer was needed.

.. table:: Free spares and their reach after the patch (make spare-check on run F8)

   ==================  ======  =====  ====================  ====================
   Cell                Before  After  Worst distance,       Worst distance,
                                      release 1.1 (um)      release 1.2 (um)
   ==================  ======  =====  ====================  ====================
   ``sg13g2_dfrbp_1``  72      71     169                   169
   ``sg13g2_mux2_1``   36      36     177                   177
   ``sg13g2_xor2_1``   36      36     174                   174
   ``sg13g2_nand2_1``  72      69     171                   255
   ``sg13g2_nor2_1``   72      70     171                   263
   ``sg13g2_inv_1``    72      70     170                   170
   ``sg13g2_a21oi_1``  36      35     171                   256
   ``sg13g2_buf_2``    36      36     171                   171
   ``sg13g2_tielo``    108     108    169                   169
   ==================  ======  =====  ====================  ====================

9. Checks seen to fail
======================

Each check that the metal revision added was run once on a bad input:

- The base checksum, with one digit of the recorded SHA-256 changed:
  ``cm_chip.def: FAILED``.
- The patch table reader, with a spare placed in the wrong cluster
  (``eco_patch: spare_trigger_00_inv0 is not in cluster trigger_01``) and
  with a new net read but driven by no spare (``eco_patch:
  eco_chip_id_idlX is read but no spare of the table drives it``).
- The spare check's self-test, with a patched spare's input moved back to
  its tie: ``spare_slice_c_03_dff0 D is on spare_slice_c_03_lo0, the patch
  table gives eco_busy_seen_d``.
- The floorplan check on the final DEF without the patch table: ``every
  register but the 71 spare flops and 0 of 0 patched ones is a scan flop
  (4077 registers, not: spare_slice_c_03_dff0)``.
- ``patch_nets.py`` on two copies of the same DEF: ``patch_nets: no net
  differs between the two layouts``.
- The mask comparison, on release 1.0 against 1.1 (section 5).
- The frozen check, with the metal layers held and no exception: nine
  layers failed with the patch's 24 to 28 changes each (run M1).

10. Antenna deck by hand
========================

The kit's antenna deck with the credit for diodes removed (``signoff help
closing``) was run by hand on M2's final GDS (``klayout -b -r strict.drc``,
21 minutes at low priority beside runs F8 and V3) and found no marker in any
of its 31 rules, as on release 1.1.

11. Not done
============

- The reset value of the ``BUSY_SEEN`` register is not observable at the
  pins (``ro_busy`` is asserted in the first cycle after every reset), so a
  mutant that changes it cannot be caught by the testbench; the sign-off draw
  did not pick that line.

