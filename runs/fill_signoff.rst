.. ----------------------------------------------------------------------------
.. fill_signoff.rst : density fill and the sign-off runs F4 and F5
.. ----------------------------------------------------------------------------

=====================================
Density fill, sign-off runs F4 and F5
=====================================

Runs F4 and F5 take the routed layout of run F3 unchanged (the same DEF and
flow GDS) and change only the fill that ``flow/chip_fill.py`` adds to the GDS.
Both ran ``make signoff``: the sign-off command whole, with both modes and
three corners, then the project's checks.

1. Fill of run F3
=================

The kit's density deck, run by the sign-off command on F3's GDS, gave:

=========  ============  ==================================  ==========================
Layer      Whole die     Worst 800 um window                 Rule
=========  ============  ==================================  ==========================
GatPoly    14.22%        (no window rule)                    GFil.g, 15% at least
Metal1     35.68%        23.0% at (400, 1200)                MFil.h, 25% at least
Metal2     31.41%        19.5% at (800, 800)                 M2.j 35%, MFil.h 25%
Metal3     47.28%        21.2% at (400, 800)                 MFil.h, 25% at least
Metal4     47.84%        20.7% at (400, 1200)                MFil.h, 25% at least
Metal5     45.59%        19.2% at (800, 800)                 MFil.h, 25% at least
=========  ============  ==================================  ==========================

A density map of F3's GDS on 100 um tiles (a diagnostic script, not
committed) showed where: the core's logic areas held 10 to 15% on Metal2 to
Metal5, and the I/O cells 5 to 30% on Metal2. The metal fill took a square
only where a 2.5 um footprint (square and space) fitted clear of every wire
by 0.42 um, which the routing and the via pads seldom left, and it kept out
of the I/O cells entirely. Most of the missing GatPoly lay in the pad ring.

2. New fill
===========

- Metal1 to Metal5 keep the kit's spaces only (0.43 um to metal, 0.5 um
  between fill shapes): 3 um squares in open areas, at a pitch that grows
  with the layer so that no layer passes the kit's 60% global maximum, then
  1 um squares in four interleaved passes in what is left.
- Metal1 takes 4 x 2.4 um bars between the rails of each standard-cell row,
  aligned to the rows found from the placed fill cells.
- Metal fill runs inside the I/O cells, clear of their own shapes; the SRAMs
  keep their outline plus the clearance on Metal1 to Metal4.
- Activ and GatPoly fill run under the bond pads, which hold no device and
  no Metal1, as one 5 um pattern: a 3.4 um Activ square, a GatPoly bar across
  it that overhangs it by 0.4 um at each end, and a 0.8 um GatPoly bar above.

The density map of the new fill on F3's layout gave every metal layer 48 to
56% of the die, every 800 um window at least 27.5% and at most 66%, and
GatPoly 17.0%. The fill takes about nine minutes.

3. Run F4
=========

F4 had the new fill with two faults, found by its ``drc``:

- 5,308 fill spacing markers (``M1Fil.c`` 1,434, ``M2Fil.c`` 2,327,
  ``M3Fil.c`` 1,547) at the SRAM outlines, since the SRAMs' own metal reaches
  their outline and the keep-out was the bare outline;
- 58,313 ``GFil.j`` markers (GatPoly fill over Activ fill with less than
  0.18 um of end cap): the two were tiled apart, so that GatPoly edges fell on
  Activ edges under the bond pads.

Everything else of F4 passed, density included:

=========  ============  ============
Layer      Whole die     Limits
=========  ============  ============
Activ      40.38%        35 to 55%
GatPoly    16.58%        15% at least
Metal1     53.97%        35 to 60%
Metal2     47.01%        35 to 60%
Metal3     52.95%        35 to 60%
Metal4     54.76%        35 to 60%
Metal5     53.99%        35 to 60%
TopMetal1  48.26%        25 to 70%
TopMetal2  38.97%        25 to 70%
=========  ============  ============

The sign-off command noted and did not count 861 ``Pad.fR`` markers (exit
metal of a bond pad shorter than the recommended 7 um) where the kit's bond
pad meets its I/O cell. F4's ``macros`` failed only on the stale pending row
(19 of 19 items pass with the bond pad as a platform cell), and ``record``
failed since ``runs/signoff.csv`` had no row yet.

The fill was then fixed (SRAM keep-out with the clearance, the device fill as
one pattern), and the kit's main and maximal decks were run on five crops of
the new GDS (a bond-pad corner, two SRAM edges, a pad and the logic) as a
check before F5.

4. Run F5
=========

F5 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit ``92e6f99``, with an
empty pending list, and wrote ``runs/signoff.csv``. It ended in SIGNOFF PASS
(29 checks passed; frozen, rebuilt, levels, faults and record had nothing to
judge) after 77 minutes on eight cores, of which ``drc`` took the most.
Its results by check are given in the table below. The figures are the
sign-off command's.

===========  ========  ==================================================================
Check        Result    Figure or failing item
===========  ========  ==================================================================
lock         pass      2 of 2
design       pass      14 of 14
size         pass      2 of 2
structure    pass      6 of 6
bench        pass      17 of 17; latency 15 cycles, spread 0
placement    pass      3 of 3
antenna      pass      1 of 1
grid         pass      11 of 11
crossings    pass      11 of 11
coverage     pass      99.07% of lines, 98.95% of branches
equiv        pass      6 of 6 (scan_en and test_mode at 0)
parasitics   pass      3 of 3
electrical   pass      19 of 19
slack        pass      setup +0.323 ns (func, slow), hold +0.033 ns (shift, fast)
corners      pass      12 of 12
exceptions   pass      3 of 3
clocks       pass      19 of 19
constrained  pass      19 of 19
sdc          pass      25 of 25
power        pass      59.9 mW on the workload, pads included
macros       pass      19 of 19
gatesim      pass      22 of 22, on the synthesized and final netlists
rtl          pass      6 of 6
ir           pass      0.79% worst (limit 3%)
routing      pass      6 of 6; no router marker, no signal above Metal5
mutants      pass      28 of 30, 19 of 20 in control
lvs          pass      22 of 22
drc          pass      no counted marker (861 Pad.fR noted at the bond pads)
goals        pass      3 of 3
record       n/a       17 figures written to runs/signoff.csv
===========  ========  ==================================================================

The density of F5's fill is given in the table below, from the kit's density
deck as the sign-off command ran it.

=========  ============  ============
Layer      Whole die     Limits
=========  ============  ============
Activ      40.46%        35 to 55%
GatPoly    18.45%        15% at least
Metal1     53.90%        35 to 60%
Metal2     47.00%        35 to 60%
Metal3     52.94%        35 to 60%
Metal4     54.75%        35 to 60%
Metal5     53.99%        35 to 60%
TopMetal1  48.26%        25 to 70%
TopMetal2  38.97%        25 to 70%
=========  ============  ============

No 800 um window fell outside the kit's bounds on any layer. The 861
``Pad.fR`` markers of the bond pads were again noted and not counted.

5. Antenna
==========

The kit's antenna deck, with the credit for a protection diode taken only
where a diode is present, was run on F4's GDS (19 minutes). It gave no marker
in any of its 31 rules. The fill of F5 is not connected to any net, so the
result stands for F5. Sign-off's own ``antenna`` check passed in both runs.

6. Bench after F5
=================

The ``resets`` run then gained a chip reset applied while the buses are
paired and running, followed by a new pairing and three L1As whose events
must carry L1 IDs from 0 with ``L1ID_INVALID`` clear. The model had treated a
loss of pairing at ``rst_n`` as overlapping the readout's release, which left
that flag unchecked after every chip reset; it is now checked. A partial run
of ``bench``, ``coverage``, ``gatesim`` and ``mutants`` on this testbench
passed with the same figures (99.07% of lines, 98.95% of branches, 28 of 30
and 19 of 20 mutants). The three survivors are those of F5: the sign-off
mutant that removes the reset of ``paired_q`` keeps loading the pairing state
during the readout reset, and differs only where pairing drops in the one
``clk_rd`` cycle after a readout reset ends, which the specification leaves
undefined.
