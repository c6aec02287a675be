.. ---------------------------------------------------------------------------
.. first_placement.rst : first full-size placement of the chip
.. ---------------------------------------------------------------------------

=========================
First full-size placement
=========================

The first placement took the complete RTL through synthesis, the floorplan with
pad ring, SRAM slices and power grid, and global and detailed placement. Its
purpose was to show that the floorplan of the plan routes before clock tree
and routing work begin. The slices first stood flush against the side edges of
the core, and global routing then overflowed at the closed end of slice D's
channel. A 20 um routing gap between each slice and its side edge removed the
overflow. A DRC run on the pad ring then showed that some pads may not abut,
and the die grew by 2 um to part them with fillers.

1. Design
=========

The netlist of the third run and the die it sets are summarized below. The die
is set by the pad ring, because the core by area is smaller. The RTL changed
between the runs: the first run's netlist had 21,611 cells and 356,736 um2,
the second's 21,728 cells and 357,005 um2.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Standard cells (no pads, no SRAMs)     21,713
Standard-cell area                     356,983 um2
SRAM area                              1,048,000 um2
Die by 56% utilization                 2,259.0 um
Die by the 84-pad ring                 2,322.0 um
Die                                    2,322 x 2,322 um
Core (snapped to rows and sites)       1,646.40 x 1,644.30 um
=====================================  ==================

2. Floorplan
============

The SRAMs were placed as follows in the third run. Coordinates are the lower
left corner of each SRAM in um from the die origin; the channel is the space
between the two SRAMs of a slice.

=====  ==========================  ==================  ======  =========
Slice  SRAM                        Position            Orient  Channel
=====  ==========================  ==================  ======  =========
D      ``u_lbuf/u_ram_d``          358.08, 389.34      MX      120.92 um
D      ``u_derand/u_ram_d``        358.08, 846.72      R0
T      ``u_lbuf/u_ram_t``          1179.84, 1598.94    R0      118.62 um
T      ``u_derand/u_ram_t``        1179.84, 1288.98    MX
C      ``u_lbuf/u_ram_c``          1547.52, 389.34     MX      120.92 um
C      ``u_derand/u_ram_c``        1547.52, 846.72     R0
=====  ==========================  ==================  ======  =========

The strips between the core's north and south edges and the slices are 49.1 um
high and hold no cells. The matrix and selection cells (3,711 cells, 50,248
um2) were given a region of 317 um square at the core centre. Over each SRAM,
Metal5 straps of 2.4 um take 228 of the 801 Metal5 tracks of a 1024-word SRAM,
which leaves 72% to the buses that cross it.

3. Results
==========

The figures of the three runs are compared below. Global routing used layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
Slack is at the slow corner with ideal clocks and placement parasitics; hold is
at the fast corner before the clock tree.

=================================  =================  =================  =================
Figure                             Run 1              Run 2              Run 3
=================================  =================  =================  =================
Die                                2,320 um           2,320 um           2,322 um
Slices                             flush              20 um gap          20 um gap
Utilization (cells and SRAMs)      52.8%              52.8%              52.6%
Placed cell area                   376,071 um2        376,054 um2        375,085 um2
Buffers inserted by repair         473                477                404
Global-route overflow              13 edges, max 1    0                  0
Metal2 / Metal3 usage              12.8% / 15.7%      13.1% / 15.8%      13.0% / 15.7%
Metal4 / Metal5 usage              7.7% / 6.4%        7.6% / 6.7%        7.7% / 6.5%
Global-route wirelength            1,769,392 um       1,794,233 um       1,780,726 um
Worst setup slack                  +0.42 ns           +0.69 ns           +0.91 ns
Total negative setup slack         0                  0                  0
Worst hold slack (before tree)     -0.66 ns           -0.75 ns           -0.73 ns
=================================  =================  =================  =================

The overflow of run 1 lay on Metal2, all of it in the 17.5 um gap between the
core and the pad ring west of the slice D derandomizer SRAM::

    violation type: Vertical congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (321.3000, 844.2000) - (327.6000, 850.5000) on Layer -

The nets there (``u_core/u_lbuf/write_d[17]``, repair buffers of the
derandomizer) run from slice D's channel northwards. SRAMs block Metal1 to
Metal4, so a net leaving the channel northwards must pass the derandomizer SRAM
at one of its ends, and for pins near the west end the router took the ring
gap. Moving each slice 20 um off its side edge opened a routing channel there.
The SRAM halo already keeps cells out of it, so it costs no placement area.
This moves the slices of the plan's floorplan 20 um toward the centre.

No overflow remains, so none lies at the matrix, at the channel mouths or on
Metal5 over the SRAMs. In run 3 the worst setup path at placement is an output
timed to ``clk_out`` (+0.91 ns), and every other group meets with at least
1.2 ns. The hold misses are all at the data inputs of the triplet
latency-buffer SRAM (``A_DIN``), which need about 1 ns of hold in the SRAM's
fast view. That view is at -55 C, so these figures are estimates.

4. Pad ring
===========

The kit's DRC deck was run on the pad cells of the placed ring (without bond
pads, seal ring and density rules). With all 21 pads of an edge abutting, at
the die of 2,320 um, it reported the contact spacing rule Cnt.b at three pad
pairs::

    Violated rules are : {'Cnt.b'}
    u_pad_iovdd_s | u_pad_clk_core        41 markers
    u_pad_iovdd_w | u_pad_dbus_d_23       41 markers
    (one set in a pad cell's own frame)   41 markers

A row of pad pairs placed apart showed which cell edges conflict: the left
edge of a VDD pad beside an input or IOVDD pad, and the right edge of an IOVDD
pad beside an input or supply pad (not beside an output pad). A 1 um filler
between such a pair clears the rule. The ring script now places these fillers
and the floorplan check holds such pairs apart. The west and south edges need
two, so each edge is 2 um longer and the die is 2,322 um. With the fillers the
deck's contact rules pass on the ring.

5. Picture
==========

The picture shows the placed chip of run 3 below the top metals: pad ring with
corner cells, the six SRAMs with their halos, the edge strips, the matrix
region at the centre, and the placed cells (red).

.. image:: first_placement.png
   :width: 480

6. Not checked
==============

The runs stop after detailed placement. The clock tree, hold repair into the
SRAMs, routing, antennas, IR drop and the full DRC of the chip were not run.
``signoff run --early`` on the placed DEF did not run its checks, because the
sign-off configuration names a ``design.json`` that does not exist yet. Scan
chains are not yet inserted.
