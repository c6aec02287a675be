.. ---------------------------------------------------------------------------
.. clock_tree.rst : clock tree structure of the chip
.. ---------------------------------------------------------------------------

==========
Clock tree
==========

The chip has five clock roots: the ``clk_core`` pad on the south edge and the
outputs of the four test clock multiplexers in ``u_core/u_clkrst``. The
readout clock ``clk_rd`` leaves the multiplexer ``u_mux_rd`` behind the divider
register and clocks the six SRAMs, the candidate output, the latency buffer,
the derandomizer and the formatter. The two bus clocks and ``spi_sclk`` each
clock one unit. The trees were first built with the flow's stock arguments and
then designed root by root, as recorded below. All runs start from the same
placed database, and slack is taken from the flow with both corners loaded.

1. Stock tree
=============

With the stock arguments and a buffer every 151 um (the shortest distance that
the tree builder takes), the builder saw one clock net from the ``clk_core``
pad with 4,084 sinks. The test clock multiplexers pass ``clk_core`` in the
flow's constraints, which leave ``test_mode`` free, so every domain hung
behind them on this one tree, and the builder delayed the core registers to
meet the readout registers behind the divider::

    [INFO CTS-0010]  Clock net "clk_core" has 4084 sinks.
    [INFO CTS-0017]     Max level of the clock tree: 27.
    [INFO CTS-0901]  Latency 1823.5 - 2795.7 ps, skew 972.2 ps, ...

In scan the tester may release ``rst_n`` at the clock edge, so every register
has a removal check against ``clk_core`` at the pin. With up to 5.5 ns of
insertion delay, 4,008 endpoints failed hold, and repair stopped at its
buffer limit with the reset synchronizers still 3.7 ns short.

2. Designed tree
================

The tree script names the five roots by their cells (the pad's ``p2c`` net and
the ``X`` net of each multiplexer), so that each domain gets a tree of its
own. Shorter buffer distances only deepened the core tree, as the table
below shows (the builder's own figures, before repair).

=====================  ============  ================  ==============
Buffer distance        Core levels   Core latency      Readout levels
=====================  ============  ================  ==============
151 um                 16            1.28 to 1.40 ns   15
300 um                 9             1.02 to 1.20 ns   12
600 um                 7             0.92 to 1.11 ns   8
=====================  ============  ================  ==============

A distance of 600 um was kept, and the slew at the registers stayed below
120 ps. Two steps follow the tree, before the constraints are read again and
repair starts.

- Divider tap. ``clk_rd`` registers see the core tree up to the divider, the
  divider and the readout tree. The divider's clock pin is moved to each
  branch between its leaf and the pad in turn, and the branch that brings the
  mean readout arrival nearest the mean core arrival is kept. The third level
  from the pad gave 1.36 ns, against 1.77 ns at the leaf, and no branch gave
  less: the divider and the readout tree alone take about as long as the
  whole core tree.
- Forwarded clock. The ``clk_out`` pad gets a buffer of its own on the branch
  that feeds the leaf of the candidate registers, and its size is chosen by
  the pad's arrival against their mean: ``sg13g2_buf_8`` came within 48 ps,
  against 365 ps for ``sg13g2_buf_1``.

The repair after the tree then met the flow's hold margin of 0.1 ns to within
2 ps. The figures of both runs on the same placed netlist (before scan) are
compared below.

=============================  ================  ================
Figure                         Stock tree        Designed tree
=============================  ================  ================
Core tree levels               27                7
Core insertion delay           1.8 to 2.8 ns     0.9 to 1.1 ns
Hold endpoints before repair   4,008             3,011
Hold buffers inserted          5,128 (limit)     2,491
Worst setup slack              -0.016 ns         +0.094 ns
Worst hold slack               -3.679 ns         +0.098 ns
=============================  ================  ================

3. Arrivals on the routed chip
==============================

``make clock-report CLOCK_STAGE=final`` measures the latest rising arrival at
every register clock pin of the routed chip with scan, with the extracted
parasitics of the flow and one corner a session, in functional mode. Port
registers are those behind the input pads and ahead of the output pads. The
figures below are at the slow corner (1.08 V, 125 C), with the fast corner in
brackets.

=========  =============================  ===============  ===============
Clock      Sinks                          Mean (ns)        Skew (ns)
=========  =============================  ===============  ===============
clk_core   1,951 registers                1.985 (0.858)    0.559 (0.269)
clk_rd     1,589 registers                3.274 (1.397)    0.093 (0.038)
clk_rd     6 SRAMs                        3.075 (1.316)    0.698 (0.305)
dbus_clk   236 registers                  1.949 (0.814)    0.012 (0.005)
tbus_clk   233 registers                  2.097 (0.886)    0.023 (0.008)
spi_sclk   67 registers                   2.078 (0.875)    0.003 (0.002)
=========  =============================  ===============  ===============

The candidate registers lie within 48 ps of the ``clk_rd`` mean, and the
``clk_out`` pad input arrives 29 ps after their mean at the slow corner and
16 ps after it at the fast corner. The SRAMs are clocked up to 0.7 ns before
the readout registers, which the tree builder chose for their read paths.

4. Balanced root
================

The readout registers arrived 1.29 ns (slow) and 0.54 ns (fast) after the
core registers of run F3, and the crossings from the trigger path into the
latency buffer took most of its hold cells. From run H1 on, the tree script
(``flow/clock_tree.tcl``) builds the root as below, and the arrivals of run
H6, with the final extraction of each RC corner, are given after it.

- The divider and the readout mux's test input hang on a buffer
  (``sg13g2_buf_8``) at the ``clk_core`` pad, the divider behind a delay
  cell of its own (``sg13g2_dlygate4sd1_1``), which keeps it within 1.5 ns
  of the mean register arrival in shift mode, as the sign-off clock check
  requires.
- The core tree starts behind two ``sg13g2_dlygate4sd3_1`` and one
  ``sg13g2_dlygate4sd1_1``, chosen one at a time by the mean arrivals of the
  core and readout registers on the placement estimate.
- The test inputs of the bus and SCLK muxes take a buffer of their own at
  the pad, ahead of the delay, since the bus pins could not take the extra
  hold delay within their setup budget in operation (run H5).
- ``rst_n`` and ``scan_en`` get the core delay's three cells behind their
  pads, so their removal and hold at the registers in test mode stay as they
  were. Without them, repair put the delay for the removal of ``rst_n`` on
  the reset tree that the synchronizers share in operation (run H1).

.. table:: Mean arrivals of run H6 (ns)

   =========  =============================  ==============  ==============
   Clock      Sinks                          Slow            Fast
   =========  =============================  ==============  ==============
   clk_core   1,951 registers                2.656           1.186
   clk_rd     1,589 registers                2.557           1.083
   clk_rd     6 SRAMs                        2.355           1.001
   dbus_clk   236 registers                  1.064           0.446
   tbus_clk   233 registers                  1.219           0.514
   spi_sclk   67 registers                   1.195           0.505
   =========  =============================  ==============  ==============

The earlier statement that delaying the core tree only moves the skew into
scan was tested. The tester's reset and scan enable at the pin cost the six
delay cells above, against the 41 hold cells that served them in F3. The
skew moves instead into the test-capture paths from the bus and SPI
registers to the core registers in shift mode, which took 262 hold cells in
H6 (``hold_closure.rst``).
