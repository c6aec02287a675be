.. ---------------------------------------------------------------------------
.. first_route.rst : first routed chip and its sign-off
.. ---------------------------------------------------------------------------

==============================
First routed chip and sign-off
==============================

The first routed runs took the placed chip through the designed clock tree
(``clock_tree.rst``), global and detailed routing on Metal2 to Metal5,
antenna repair, fill cells, the final database and the GDS with seal ring and
density fill. Run R1 used the netlist before scan, run F1 the netlist with the
eight scan chains stitched. F1 was then signed off whole.

1. Flow after placement
=======================

The stages and their settings are listed below. Each stage starts from the
saved database of the one before it (``make cts``, ``make route``,
``make final``, ``make signoff``).

==============  ==================================================================
Stage           Settings
==============  ==================================================================
Clock tree      five roots by cell, 8 sinks a leaf, a buffer every 600 um,
                divider tap and forwarded-clock buffer, constraints read again,
                setup and hold repair with 0.1 ns of hold margin
Global route    Metal2 to Metal5 for signals and clocks, capacity kept free:
                0.6 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5; repair
                with the same hold margin; antenna repair, 5 rounds
Detailed route  Metal2 to Metal5, antenna repair after routing, 3 rounds
Fill cells      ``sg13g2_fill_8`` to ``sg13g2_fill_1``, no decap cells
Final           signal ports on Metal5 of their bond pads, DEF written from the
                final database
GDS             cells, pads, bond pads and SRAMs merged by the flow; the kit's
                seal ring; own tiled fill of Activ, GatPoly and Metal1 to
                TopMetal2, all in the top cell
==============  ==================================================================

2. Global route
===============

Tracks laid again on the cells' pin grid (0.48 um across, 0.42 um up, on
Metal1 to Metal5) were tried first (G1), because they had shortened detailed
routing elsewhere. Here they cost Metal2 tracks, and global routing
overflowed::

    Metal2   541035   72435   13.39%   0 / 2 / 77
    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can
    fill, up to 202% near (943.2, 1476.0) um.

With the platform's tracks the same database overflowed on 3 edges, and on
1 edge with Metal2's adjustment at 0.6 in place of 0.65 (G2). The tracks were
left as the platform lays them. The edges that remain lie at the south-west
corner of the triplet derandomizer SRAM's halo and at the east side of the
matrix region, one track over capacity each, and the detailed router cleared
them. The figures of the three global routes are compared below.

=========================  ==================  ==================  ==================
Figure                     G1                  G2 (0.65)           G2 (0.6)
=========================  ==================  ==================  ==================
Tracks                     cell grid           platform            platform
Overflowing edges          77                  3                   1
Die above capacity         4.1%                0.0%                0.0%
Tightest gcell             202%                92%                 92%
=========================  ==================  ==================  ==================

3. Detailed route and GDS
=========================

Detailed routing of F1 ended with no marker after 7 passes, and with no
antenna violation after 35 diodes; it took 14 s on 7 cores. The GDS holds the
kit's seal ring on the die edge and fill in the top cell. The fill follows
the shapes and spaces of the kit's fill scripts, keeps Activ and GatPoly
1.5 um off every cell outline, and keeps Metal1 to Metal4 off the pads and
SRAMs. It takes 3 minutes, where the kit's own fill script took 14 minutes
without Activ and 27 minutes with it. The picture shows the routed die on
Metal2 to Metal5.

.. image:: first_route.png
   :width: 480

4. Sign-off of F1
=================

The whole sign-off ran once on F1 (``signoff run signoff/cm_chip.toml``). Its
results are listed below by check.

The checks that had finished when this record was written are listed below.
``lvs`` was still running; its verdict stands in
``build/signoff/full/report.json``.

===========  ========  ===================================================================
Check        Result    Figure or failing item
===========  ========  ===================================================================
placement    pass      3 of 3
grid         pass      11 of 11
antenna      pass      no violation
routing      fail      72 signal ports on TopMetal2 (``top_layer``); no router marker
parasitics   pass      3 of 3
electrical   pass      19 of 19
slack        fail      hold -0.021 ns at the fast corner in both modes, one endpoint;
                      worst setup +0.262 ns (func, slow)
corners      pass      12 of 12
clocks       pass      19 of 19
constrained  pass      19 of 19
sdc          pass      25 of 25
exceptions   pass      3 of 3
crossings    fail      only the stale pending row (nothing fails under it)
equiv        pass      6 of 6
rtl          pass      6 of 6
structure    pass      6 of 6
gatesim      pass      22 of 22
power        pass      5 of 5
ir           pass      0.90% on VDD (limit 3%)
macros       error     ``bondpad_70x70`` has no Liberty and no model under its [[macro]]
mutants      pass      2 of 2
drc          fail      869,175 fill spacing markers (``M1Fil.c`` to ``TM2Fil.c``);
                      GatPoly 14.28% of the die (15% min); Metal1 to Metal5 down to
                      23.6% in 800 um windows (25% min); extra rules clean
===========  ========  ===================================================================

The fill markers come from a fault of the fill script: its pad and SRAM
keep-outs were matched with a pattern call that returns an empty, false list
on a match, so they stayed empty and fill met the metal inside the pads and
SRAMs. The keep-outs are now matched by name and the script stops when either
is empty; the GDS was not yet streamed again. The density misses need fill at
a closer pitch than the kit's default spaces.

5. Fixes after F1
=================

The hold miss lies on the scan hop out of the divider register::

    u_core/u_clkrst/div_q$_DFF_PP0_/Q to
    u_core/u_regs/g_cfg[17].value_q[0]$_DFFE_PP0P_/SCD    -0.021 ns (fast)

The divider is clocked from the third level of the core tree, 0.25 ns ahead of
the leaf that clocks its scan neighbour. Its output is the source of
``clk_rd``, so repair does not buffer that net, and the flow reported it
short by 5 ps. The tree script now moves every register load of the divider
other than the divider itself behind a delay cell of its own, where repair can
reach it. On the same placed database the tree stage then met hold with
+0.100 ns and setup with +0.055 ns.

The signal ports stood on the TopMetal2 face of their bond pads, which the
routing check counts as signal wiring above Metal5. A hook before the final
report moves each signal port to Metal5 of the same bond pad, whose metal
stack reaches from Metal2 to TopMetal2. Supply ports stay on TopMetal2.

Both fixes were rebuilt from the same placed database in a scratch folder,
and the timing, routing and antenna checks were run on that layout. The
figures before and after are compared below.

===========================  ==================  ==================
Figure                       F1                  F1 with fixes
===========================  ==================  ==================
Hold slack (fast)            -0.021 ns           +0.033 ns
Setup slack (slow)           +0.262 ns           +0.323 ns
Signal ports above Metal5    72                  0
Router markers               0                   0
Global-route overflow        1 edge              2 edges
Clocks, electrical, antenna  pass                pass
===========================  ==================  ==================

6. Not checked
==============

The kit's stricter antenna deck was not run on the GDS. The fill was judged
only by sign-off's density rules. The global-route overflow of one track on
one or two edges varied between runs of the same settings.
