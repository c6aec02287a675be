.. ----------------------------------------------------------------------------
.. rtl_bench.rst : first testbench runs on the RTL and their fixes
.. ----------------------------------------------------------------------------

=============================
Testbench on the RTL
=============================

The first complete RTL was run through the eleven runs of the testbench
(``signoff run signoff/cm_chip.toml --only bench``) and, outside sign-off,
from random power-up states in the simulator (``--x-initial unique``, seeds 1
to 8) and in the four-state simulator. Three faults of the design came out,
and each was fixed in the RTL.

1. SPI frame cut by rst_n
=========================

The ``regs`` run sends a 64-edge frame and pulses ``rst_n`` after edge 4. The
report line was::

   BENCH FAIL regs: SPI frame to 0x0c: read 0x1111, expected 0x0000 under mask 0xffff (at 306996315 ps)

The bit counter was cleared by ``rst_n`` as well as by ``spi_cs_n``, so the
32 edges after the release were taken as a new frame, which wrote ``MASK_T0``.
The counter is now cleared by ``spi_cs_n`` alone, and a flag set at a frame's
first edge and cleared by ``rst_n`` blocks the frame's read and write.

2. Readout state after a random power-up
========================================

From random starts, three seeds in eight sent frames from a random event queue
while the chip was unpaired, and two left ``ERRORS.OVERFLOW`` set::

   BENCH FAIL seu: SPI frame to 0x04: read 0x0020, expected 0x0000 under mask 0xffff (at 7697075 ps)

Each domain synchronizer was cleared by ``rst_n`` AND NOT its control bit. When
that clear started low, no edge ever reached the synchronizer, its random ones
released the readout at once, and ``clk_rd`` stands still during reset. The
synchronizers are now cleared by ``rst_n`` alone and take the control bit as
data, and the derandomizer's overflow pulse is gated by its reset.

3. Hand-over between clk_core and clk_rd
========================================

``clk_rd`` comes from the divider register, so in zero-delay simulation a
``clk_rd`` register takes a ``clk_core`` register's new value at a shared edge,
while timing takes the old one. The candidate hand-over and the latency-buffer
hand-over now change only on falling ``clk_rd`` edges, and the ``paired`` copy
for the ``clk_rd`` domain does the same, so simulation and timing take them on
one edge.

Result
======

The table gives the state before and after the fixes.

.. table:: Testbench on the RTL

   =====================================  ==============  =============
   Check                                  Before          After
   =====================================  ==============  =============
   Sign-off bench runs passing            10 of 11        11 of 11
   Random starts passing (8 seeds x 11)   not counted     88 of 88
   ``FIGURE latency_cycles``              15              15
   ``FIGURE latency_spread_cycles``       0               0
   ``FIGURE crossing_cycles``             4               4
   =====================================  ==============  =============

The mutant check then caught 24 of 30 mutants over all modules. The survivors
called for new tests (every cluster width at every position, parity injection
into every CFG register, bus clocks that stop, a doublet-capture reset in
mid-traffic, and a short test-mode check), after which it caught 28 of 30, and
19 of 20 in control logic. Of the two left, one moves the candidate update onto
a rising ``clk_rd`` edge, which zero-delay simulation cannot tell from the
design, and the other removes a reset from a register that reloads its reset
value one clock later.
