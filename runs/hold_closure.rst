.. ----------------------------------------------------------------------------
.. hold_closure.rst : hold repair, balanced clocks and flow timing
.. ----------------------------------------------------------------------------

============================================
Hold repair, balanced clocks and flow timing
============================================

Runs H1 to H6 rebuild the layout of run F3 from its placement with a new
clock root, repair in sessions of one corner each, and a hold ECO on the
routed layout. Run H6 is kept, and run F6 rebuilds it from a clean checkout
and signs it off. Slack in this record is the sign-off command's (``signoff
run --only slack``) unless a line names the flow.

1. Hold cells of run F3
=======================

Run F3 carried 2,695 hold cells, 2,353 from the repair after the tree and 342
from the repair after global routing, both with the slow and fast corners in
one session. ``make hold-census`` (``scripts/hold_census.tcl``) measures them
in each mode at the fast and slow corners, one corner a session. It times the
layout with all hold cells removed (placement estimate) and counts the
endpoints that miss, and it marks a chain of hold cells as needed where the
worst hold path through it, timed with the final extraction, would miss
without the chain's own delay. The census of F3 gave:

.. table:: Endpoints that miss without hold cells, run F3

   ========================  ===========  ===========  ============  ============
   Class                     func, fast   func, slow   shift, fast   shift, slow
   ========================  ===========  ===========  ============  ============
   Bus pins                  148          139          326           257
   Trigger to readout        203          196          -             -
   Test capture              -            -            224           215
   Reset and scan enable     -            -            1,805         1,331
   Scan shift                8            7            18            12
   SRAM pins                 1            0            1             0
   Other                     10           6            0             0
   ========================  ===========  ===========  ============  ============

On run H6 (section 3) the same census finds no trigger-to-readout and no
reset or scan-enable endpoint that would miss without hold cells. The bus
pins (146, 139, 227 and 176 endpoints in the four columns), the test
capture (143 and 136 in shift) and the scan hops (1, 1, 21 and 20) remain.

Of F3's 2,695 cells, 1,724 lay on no path that would miss without them. The
other 971 served the trigger-to-readout and test-capture crossings (568),
the bus pins (247), the reset and scan enable (41), scan hops (36), SRAM
pins (34) and other paths (45). Three causes account for the cells that no
miss needed:

- The flow repaired hold with both corners loaded, so the divided clock took
  the slow corner's latency up to the divider at the fast corner too.
- Its constraints left ``test_mode`` free, and with the test clock muxes fed
  from core-tree leaves, every bus and readout register saw a second,
  later clock that neither sign-off mode has.
- The readout tree arrived 1.29 ns (slow) and 0.54 ns (fast) after the core
  tree, so every trigger-to-readout crossing needed about that much delay.

2. Changes
==========

Clock root (``flow/clock_tree.tcl``). The divider and the readout mux's test
input hang on a buffer at the ``clk_core`` pad, and the core tree starts
behind a chain of delay cells (two ``sg13g2_dlygate4sd3_1`` and one
``sg13g2_dlygate4sd1_1``, chosen by the mean arrivals of the core and readout
registers), so both trees end at about the same time. The test inputs of the
bus and SCLK muxes take a buffer of their own at the pad, ahead of the
delay. ``rst_n`` and ``scan_en``, which the tester drives against
``clk_core`` at its pin, get the same three delay cells behind their pads,
so their removal and hold in test mode stay as they were without the delay.
Run H1 had no such cells, and hold repair put the delay for ``rst_n``'s
removal in shift mode on the reset tree that the synchronizers share in
operation, where it broke recovery at the slow corner (-1.07 ns at the tree
stage). Six cells cost what 41 hold cells did in F3.

Repair sessions (``flow/repair.tcl``). Hold is repaired at the fast corner
in each mode, then at the slow corner in each mode, then setup at the slow
corner, then hold again in all four, each in a session of its own corner
against that mode's sign-off constraints. Sign-off times hold at every
corner, and at the slow corner the pads and the designed skew in test mode
make some bus-pin and test-capture paths worst. The wire capacitance in each
session is scaled as sign-off scales its extraction for the corner's RC
corner (1.12 at slow, 0.88 at fast). The setup session runs with
``-few_cells``: without it the repair resized cells on passing paths as well
and undid the hold repair of the candidate outputs (run H1, -0.18 ns output
hold at fast). The router's repair, which loaded both corners, is off.

Hold ECO (``flow/eco_hold.tcl``). After detailed routing the layout is
extracted (section 4) and timed in each mode at the fast and slow corners.
Each endpoint that misses a margin of 20 ps gets delay cells ahead of its own
pin, and only the nets whose pins changed or whose cells moved are routed
again. The layout tool's own hold repair, timed from the same SPEF, had
inserted 609 cells on run H3's layout, where sign-off saw 74 endpoints miss at
the fast corner. Delay cells at the endpoints took 162 on run H4's and 150 on
run H6's.

3. Runs
=======

.. table:: Hold closure runs

   =====  ==================================================  ==============  ================  ============
   Run    Change                                              Setup (ns)      Hold (ns)         Hold cells
   =====  ==================================================  ==============  ================  ============
   F3     both corners in one session, test clocks on leaves  +0.323          +0.033            2,695
   H1     balanced root, hold at fast alone, setup at slow    +0.906          -0.791            503
   H2     H1, delay behind ``rst_n`` and ``scan_en``, hold    +0.587          -0.199            504
          at slow too, setup ``-few_cells``
   H3     H2, RC-corner capacitance in every session          +0.882          -0.219            504
   H4     H3, hold ECO on the routed layout                   +0.882          +0.017            666
   H5     H4, bus pins delayed and bus test clocks behind     -1.501 (flow,   -                 -
          the core delay                                      tree stage)
   H6     H4, delay cell on the divider's clock               +0.767          +0.020            660
   =====  ==================================================  ==============  ================  ============

Run H5 tried to give the bus registers in test mode the core's delay, so
that the test-capture crossings would need no hold cells. The bus pins then
carried the pad delay in operation as well, and hold repair still had to
cover the bus clock's multiplexer and tree in test mode, so the triplet and
doublet pins missed setup by 1.5 ns at the slow corner. It was not routed.

Run H4 passed every check of the sign-off command that it ran, drc and lvs
left out, but one: in shift mode the divider, a scan flop on the pad's
buffer, arrived 1.62 ns before the mean register at the slow corner, where
the clock check allows 1.5 ns (3% of the test period). Run H6 gives the
divider's clock a delay cell (``sg13g2_dlygate4sd1_1``) of its own, which
also takes back the 0.3 ns by which the balance, judged on the placement
estimate, had left the core late on the extracted layout. ``make
clock-report CLOCK_STAGE=final`` on H6 gives the readout registers a mean
arrival 0.10 ns before the core registers at both corners (2.557 against
2.656 ns slow, 1.083 against 1.186 ns fast), where F3 had them 1.29 and 0.54
ns after. Slack and clocks passed on H6.

The hold census of H6 is below. 621 of its 660 cells lie on paths that would
miss at sign-off without them. The other 39 are the margins of the repair
(50 ps after the tree, 20 ps in the ECO).

.. table:: Hold and ECO cells by the misses that need them

   ======================  ==========  ==========
   Class                   Run F3      Run H6
   ======================  ==========  ==========
   Trigger to readout and  531         0
   test capture together
   Test capture            37          262
   Bus pins                247         218
   Scan shift              36          54
   SRAM pins               34          56
   Reset and scan enable   41          0
   Other                   48          31
   No miss needs it        1,724       39
   Total                   2,695       660
   ======================  ==========  ==========

The test-capture class is the price of the balanced trees: in shift mode the
bus and SPI registers take ``clk_core`` ahead of the core delay, so the
paths from the capture units' write side to their read registers, which the
shift mode times with ``scan_en`` free, need the delay instead. The
trigger-to-readout crossings need none.

The figures of cells, area and power before and after, from the sign-off
runs F5 and F6, stand in ``closure_signoff.rst``.

4. Flow timing against sign-off
===============================

The bus plan gave -0.290 ns on the triplet pins from the flow's timer where
sign-off gave +0.323 ns on F3's layout. Timing the F3 layout one corner a
session in the flow's timer (``scripts/flow_timing.tcl``) and comparing the
worst path of each class with sign-off's reports (``scripts/timing_compare.py``)
found three causes, in this order of weight:

- Pad nets. The layout tool's extraction counts the metal of the bond pad
  and the pad cell's pad pin on each of the 72 pad nets (1.62 pF for
  ``tbus_d[12]``), which the pad cell's Liberty holds already; sign-off's
  extraction takes routed wires alone. The triplet pin path lost 0.613 ns to
  it at the slow corner.
- The RC corner. Sign-off scales its extraction's capacitance by 1.12 at the
  slow corner and 0.88 at the fast corner (the limits' RC corners max and
  min); the flow used one extraction for both. This moved the bus-pin and
  SRAM-pin paths by 0.1 to 0.2 ns.
- Extraction. On single nets the layout tool's extraction differs from
  OpenROAD's with the same rules by up to 14% (median +5%, more on short
  nets), which moved the SRAM read paths by up to 0.08 ns.

Corner mixing of the generated clocks, the pad Liberty and the derates were
the same in both once one corner was loaded a session, and the flow's SDC is
no longer used for repair or timing after the tree. The flow now extracts
the final and the ECO layouts with OpenROAD and the kit's rules
(``flow/extract.tcl``) and writes one SPEF for each RC corner, which its
timer reads. ``make timing-compare`` on run H6 against its sign-off run:

.. table:: Worst path of each class, flow against sign-off, run H6 (ns)

   ======  ======  ===================  ======  ======  ========  ==========
   Mode    Corner  Class                Check   Flow    Sign-off  Difference
   ======  ======  ===================  ======  ======  ========  ==========
   func    slow    bus pins             setup   1.394   1.392     +0.001
   func    slow    SRAM pins            setup   2.944   2.957     -0.013
   func    slow    trigger to readout   setup   1.428   1.457     -0.029
   func    slow    outputs              setup   2.778   2.769     +0.009
   func    fast    bus pins             hold    0.177   0.177     +0.000
   func    fast    SRAM pins            hold    0.022   0.022     +0.000
   func    fast    trigger to readout   hold    0.204   0.203     +0.000
   func    fast    outputs              hold    0.123   0.123     +0.000
   shift   slow    scan shift           setup   38.197  38.191    +0.006
   shift   fast    scan shift           hold    0.021   0.021     +0.000
   ======  ======  ===================  ======  ======  ========  ==========

All 28 figures (both checks at both corners in both modes) agree within 13
ps but one, on H4 as on H6. The worst trigger-to-readout setup path is 29 ps more pessimistic
in the flow: on the same input slew (49 ps) and load (16.6 fF), the flow's
timer gives the B1-to-Y arc of one ``sg13g2_o21ai_1`` 205 ps where sign-off
gives 177 ps. The cell has a default and a state-dependent (``!A1 * A2``)
arc from B1, and the two timers take different ones. No setting of the
flow's timer tried here changed it, so the comparison reports it as a miss.
The cause was found for release 1.1: the layout tool times inputs of a gate
that carry one signal as switching together, which sign-off does not, and
every timing session now turns that off ("Release 1.1 runs", section 2).

Before the fix, the same comparison with the flow's own extraction on F3
failed 20 of 28 figures (bus-pin setup -0.613 ns, SRAM-pin setup +0.194 ns,
scan-shift setup -0.624 ns in shift mode).
