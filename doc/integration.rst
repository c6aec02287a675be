.. ----------------------------------------------------------------------------
.. integration.rst : board and trigger-system integration of the chip
.. ----------------------------------------------------------------------------

=============================
Bushbuck-CM integration notes
=============================

Bushbuck-CM is the coincidence-matrix chip of the endcap muon trigger. It takes the
doublet and triplet wire hits of every bunch crossing on two source-synchronous buses,
sends up to two muon candidates per crossing to the sector logic, and answers each level-1
accept with one event on a serial readout line. It runs from a 1.2 V core supply and a 3.3
V I/O supply, takes its core clock from a pad and is configured through SPI. The ports,
the registers and the behaviour at the pins are specified in "Bushbuck-CM interface", and
the position of every pad in "Bushbuck-CM pinout". These notes give what the board and the
trigger system must provide, and the order in which the chip is brought into data taking.

Release 1.1 adds 36 clusters of spare cells in the base layers, so its layout differs
from that of release 1.0. Release 1.2 is a metal revision of release 1.1: it adds the
``BUSY_SEEN`` event flag and the revision in ``CHIP_ID`` on nine of those spares, and its
base layers, pads, clocks and constraints are release 1.1's. The measured figures come from
run F7, a whole sign-off run of release 1.1's layout built from a clean checkout of commit
``1d5d4a4``, unless another run is named. The release run V2, from a clean checkout of
commit ``c1dd268`` (release 1.1), rebuilt the same layout, byte for byte in its DEF, and
gave the same figures. Where release 1.2 differs from them, its record ("Release 1.2
runs", section 7) gives the figure. Release 2.1 is the first metal revision of release
2.0: it adds the ``SEU_SEEN`` event flag and reads ``0xCB11`` in ``CHIP_ID``, with release
2.0's base layers, pads, clocks and constraints, and its record ("Release 2.1 runs") gives
its figures. Base layer set 2 (release 3.0, in development) takes release 2.1's function
into its RTL and reads ``0xCB20`` in ``CHIP_ID``. Its figures will replace these when it is
signed off. Figures from the design plan are estimates made before layout and are marked
so.

1. Supplies, pads and board loads
=================================

1.1 Supplies
------------

The core and the I/O ring have their own supplies, each with three supply and three ground
pads spread over the edges. The supplies are listed below with the range over which the
chip is timed.

.. table:: Supplies

   =========  ===========  =======  ==============  =====================  =========================================
   Net        Supply       Nominal  Timed range     Pad cell               Pads
   =========  ===========  =======  ==============  =====================  =========================================
   ``VDD``    core         1.2 V    1.08 to 1.32 V  ``sg13g2_IOPadVdd``    ``u_pad_vdd_w``, ``u_pad_vdd_e``,
                                                                           ``u_pad_vdd_s``
   ``VSS``    core ground  0 V                      ``sg13g2_IOPadVss``    ``u_pad_vss_w``, ``u_pad_vss_n``,
                                                                           ``u_pad_vss_e``
   ``IOVDD``  I/O          3.3 V    3.0 to 3.6 V    ``sg13g2_IOPadIOVdd``  ``u_pad_iovdd_w``, ``u_pad_iovdd_n``,
                                                                           ``u_pad_iovdd_s``
   ``IOVSS``  I/O ground   0 V                      ``sg13g2_IOPadIOVss``  ``u_pad_iovss_n``, ``u_pad_iovss_e``,
                                                                           ``u_pad_iovss_s``
   =========  ===========  =======  ==============  =====================  =========================================

Timing is signed off from -40 C to 125 C, with the core at 1.08 V and the I/O cells at 3.0
V at the slow corner, and 1.32 V and 3.6 V at the fast corner. Every supply pad must be
bonded and connected. The grid was sized with all six core pads as sources, and the IR
drop and pad currents of run F7 assume the same. ``VSS`` and ``IOVSS`` are separate nets
on the die, so the board joins both to its ground.

1.2 Supply currents
-------------------

On the testbench's sustained workload at the typical corner (1.2 V, 25 C), release 2.0
(run F9) draws 34.3 mW, of which 13.3 mW is in the pad cells. The core draws 17.5 mA from
``VDD``, shared among the pads as below (``make pad-em`` on the IR analysis of run F9). The
worst static IR drop is 0.36% of 1.2 V (4.3 mV), against the specification's 3%. Releases
1.0 to 1.2 drew 61.1 mW, the core 39.8 mA, with at most 18.6 mA on a pad and 0.82% of
drop (run F7).

.. table:: Core supply pad currents, run F9

   ==================  ================  ============
   Pad                 Edge and slot     Current (mA)
   ==================  ================  ============
   ``u_pad_vdd_w``     west 10           8.3
   ``u_pad_vdd_s``     south 3           2.4
   ``u_pad_vdd_e``     east 3            6.7
   ``u_pad_vss_w``     west 3            6.8
   ``u_pad_vss_n``     north 3           3.8
   ``u_pad_vss_e``     east 10           6.9
   ==================  ================  ============

The grid and the supply pads are sized for 100 mA on each core rail ("Bushbuck-CM design
plan", section 9.1), which covers the rise of dynamic power at 1.32 V and the
derandomizer's bursts. Each core pad is held to 155 mA, an estimate (section 9). The I/O
supply carries mainly the switching of the board loads, at most 15 mA by the plan's
estimate (5 mA on each ``IOVDD`` pad). The sign-off IR analysis covers ``VDD`` and
``VSS`` only, so no I/O current was measured.

1.3 Signal pads
---------------

The 72 signal pads carry the ports of "Bushbuck-CM interface", section 1, one port per
pad. Inputs are plain input cells (``sg13g2_IOPadIn``) at the 3.3 V levels of ``IOVDD``.
Every output uses the 16 mA cell (``sg13g2_IOPadOut16mA``), because the 4 mA cell takes
8.7 ns into the board load at the slow corner, more than the candidate budget leaves
("Bushbuck-CM design plan", section 7.1). The interfaces are grouped by edge as below, and
the slot of each pad is given in "Bushbuck-CM pinout".

.. table:: Interfaces by edge

   ======  ===================================================================
   Edge    Ports
   ======  ===================================================================
   West    ``dbus_d[23:9]``, ``dbus_clk``, ``dbus_bcr``, ``dbus_l1a``
   South   ``dbus_d[8:0]`` at the west end, then ``clk_core``, ``rst_n``,
           ``test_mode``, ``scan_en``, the SPI pins and ``seu_flag``
   East    ``tbus_d[23:7]``, ``tbus_clk``
   North   ``ro_busy``, ``ro_d``, ``cand_d[7:0]``, ``clk_out``, then
           ``tbus_d[6:0]`` at the east end
   ======  ===================================================================

1.4 Board loads
---------------

The chip is timed with the board loads below, which are those of the constraints of both
modes. A heavier load or a slower input edge uses up the margins of section 7.

.. table:: Board loads assumed

   =============  ==========================================================================
   Pins           Load or driver
   =============  ==========================================================================
   Every output   10 pF, ``clk_out`` included
   Every input    driven like a ``sg13g2_buf_8`` cell, an edge of about 0.19 ns into the
                  0.22 pF of the input pad at the slow corner
   =============  ==========================================================================

The 16 mA pad is timed into 10 pF, beyond the largest load that it states (section 9).
Into 10 pF it takes 4.31 ns (rise) and 4.05 ns (fall) at the slow corner ("Bushbuck-CM
design plan", section 7.1).

2. Clocks
=========

2.1 Clocks at the pins
----------------------

All timing of the chip derives from ``clk_core``, which enters through its own pad. The
chip divides it by two for the readout and forwards that clock on ``clk_out``, with a
phase fixed by the end of ``rst_n``. The clocks at the pins are summarized below.

.. table:: Clocks at the pins

   ============  =====  ==============  ====================================================
   Clock         Dir    Frequency       Relation to ``clk_core``
   ============  =====  ==============  ====================================================
   ``clk_core``  in     160.32 MHz      reference, from the board
   ``clk_out``   out    80.16 MHz       ``clk_core`` divided by two, phase set by ``rst_n``
   ``dbus_clk``  in     80.16 MHz       locked in frequency, fixed unknown phase
   ``tbus_clk``  in     80.16 MHz       locked in frequency, fixed unknown phase
   ``spi_sclk``  in     10 MHz at most  asynchronous, idle low between frames
   ============  =====  ==============  ====================================================

The chip uses only the rising edges of its clocks. The divider toggles on every rising
edge of ``clk_core``, so ``clk_rd`` and ``clk_out`` have a 50% duty cycle whatever the
duty cycle of ``clk_core``. The divider takes ``clk_core`` from a buffer at its pad, and
the core clock tree starts behind a delay cell and a buffer, so that the core registers are
clocked at about the same time as the readout registers behind the divider. The bus
clocks must be locked in frequency to ``clk_core``, because the chip reads one crossing
from each bus every four core cycles. The bus data timing at the pins is given in section
2.1 of the interface and in section 7 below.

2.2 Jitter and phase
--------------------

Every clock is timed with a setup uncertainty of 0.19 ns and a hold uncertainty of 50 ps,
while the skew of the clock trees is taken from the routed trees themselves. The setup
uncertainty is therefore the whole allowance for jitter. The period jitter of
``clk_core`` (peak, cycle to cycle) must stay within 0.19 ns, and so must that of each bus
clock and of ``spi_sclk``. The worst setup slack of run F7, +0.670 ns at the slow corner,
lies on top of that allowance and is not counted on. Hold is checked between launch and
capture on the same clock edge, so period jitter does not reach it, and the 50 ps covers
only the noise between two branches of one edge. Jitter between a bus clock and its own
data belongs to the sender's 5.6 ns (section 7).

``clk_out`` carries the jitter of ``clk_core`` over two periods, together with the delay
of its own pad. The receivers of the candidates and the readout sample with ``clk_out``
itself (section 6), so that this jitter is common to data and clock.

The phase of each bus clock against ``clk_core`` may take any value at pairing. After
pairing it must stay within one core cycle (6.24 ns) of the phase found at pairing,
because the read is placed with one core cycle of margin ("Bushbuck-CM interface", section
2.4). A drift of two core cycles is seen as a slip and loses pairing. The bus clocks and
``clk_core`` should therefore come from one source on the board, with no element that can
shift their phase by several nanoseconds during a run.

3. Power-up and reset
=====================

The chip has no power-on reset. Every register, the clock divider included, is cleared by
``rst_n``. The board brings the chip up as follows.

#. ``rst_n`` is held low while both supplies ramp, and ``test_mode`` and ``scan_en`` are
   held at 0. The design assumes no order between the two supplies.
#. ``clk_core``, ``dbus_clk`` and ``tbus_clk`` are started. ``rst_n`` stays low for at
   least four cycles of ``clk_core`` and of each bus clock ("Bushbuck-CM interface",
   section 1).
#. ``rst_n`` is released while ``spi_sclk`` is low and ``spi_cs_n`` is high. ``clk_out``
   starts with its phase set by that release, rising first with the third rising edge of
   ``clk_core`` after it ("Bushbuck-CM interface", section 1), and each clock domain
   leaves reset on its own clock.

The release of ``rst_n`` may come at any time against ``clk_core`` and the bus clocks,
since each domain takes it through a two-flop synchronizer on its own clock. Behind its
pad, ``rst_n`` passes three delay cells that match those ahead of the core clock tree, so
that its timing in test mode stays at the pin (section 8). Its path from the pad to every
synchronizer and test-mode reset multiplexer, the delay cells included, is bounded to one
core period and meets it with +0.750 ns at the slow corner (run F7). The SPI slave has no
such synchronizer, because ``spi_sclk`` runs only inside frames, so ``spi_sclk`` must not
toggle while ``rst_n`` rises.

After the release every register holds its reset value ("Bushbuck-CM interface", section
5.2). The chip is unpaired, so ``cand_d`` is idle, ``ro_busy`` is asserted and L1As are
ignored (section 2.4 of the interface). An SPI frame whose first rising edge of
``spi_sclk`` follows the release is served, and a frame that overlaps ``rst_n`` changes
nothing (section 5.1).

Later resets use the ``CONTROL`` bits, which reset one domain each and leave the register
file and the SPI slave as they are. Each reset ends within 16 core cycles and three cycles
of the domain's own clock after the write that clears its bit takes effect, and what each
of them does is stated in section 6 of the interface. ``rst_n`` is needed again only to
restart the whole chip, and it then sets the phase of ``clk_out`` again.

4. Configuration through SPI
============================

4.1 SPI
-------

The registers are read and written through SPI in mode 0 (``spi_sclk`` idle low, data
sampled on its rising edge) at up to 10 MHz, with 32-bit frames as specified in
"Bushbuck-CM interface", section 5.1, which also gives the gap between frames and the time
that a write takes. A read returns the addressed register in the same frame, and a read of
``CHIP_ID`` checks the link: it reads ``0xCB20`` in release 3.0, ``0xCB11`` in release 2.1
and ``0xCB10`` in release 2.0, whose bits 7 to 4 are the base layer set and bits 3 to 0 its metal revision,
``0xCB02`` in release 1.2 and ``0xCB01`` in releases 1.0 and 1.1.

The chip leaves each SPI direction 45% of the SCLK period, which at 10 MHz is 45 ns:

- ``spi_mosi`` and ``spi_cs_n`` must be valid within 45 ns after a rising edge of
  ``spi_sclk`` and held until the next one.
- ``spi_miso`` changes on the rising edge after the master has sampled it and leaves 45 ns
  of the period to the board and the master's setup.

Run F7 leaves more than 46 ns beyond either budget at the slow corner (section 7), so a
master that changes ``spi_mosi`` on the falling edge (50 ns at 10 MHz) meets the input
budget with room for its board delay.

4.2 Configuration sequence
--------------------------

The reset values of section 5.2 of the interface let the chip run with every channel
enabled, no alignment and no OR masks. The values that depend on the detector and the
trigger system must be written before data taking:

- ``LATENCY``, the distance *L* in crossings from a crossing to its L1A on ``dbus_l1a``
  (section 4.1 of the interface, reset value 100),
- ``CENTER_A`` to ``CENTER_C``, the triplet channel at the centre of each pivot row,
- ``ALIGN``, the delay of each layer, and ``READ_DELAY`` where the candidates must leave
  later,
- ``MASK_D0`` to ``MASK_T2`` for noisy or dead channels, ``ORMASK_D0`` to ``ORMASK_T2``
  for the layer stagger, and ``DECLUSTER``,
- ``BUSY_THRESHOLD`` where the trigger system needs an earlier BUSY.

The configuration is written with the trigger path and the readout held in reset, so that
no candidate or event comes from a partly written configuration. The sequence is:

#. Write ``CONTROL`` with ``TRIG_RESET`` and ``RO_RESET`` set. The capture units keep
   running, so the buses can be brought up in parallel (section 5).
#. Write every configuration register and read each back.
#. Clear ``ERRORS`` by writing 1 to each bit, and read it back as 0.

5. Bus training and pairing
===========================

5.1 Doublet bus
---------------

The doublet capture frames on the first beat with ``dbus_bcr`` high and then checks that
frame at every BCR ("Bushbuck-CM interface", section 2.2). The sender holds ``dbus_bcr``
and ``dbus_l1a`` for both beats of their crossing, and every BCR after the first must
start on beat 0. ``STATUS.DLOCK`` reads 1 after the first BCR.

5.2 Triplet bus
---------------

The triplet sender sends training crossings (``P0`` then ``P1``) whenever ``STATUS.PAIRED``
reads 0, and a marker crossing (``P0`` then ``PM``) in the crossing that carries BCR on the
doublet bus (section 2.3 of the interface). ``STATUS.TLOCK`` reads 1 once the capture has
locked on the training pattern.

The trigger system must align the marker with the doublet BCR as seen at the chip's pins,
counting the delays of both front-end links. The chip pairs the two crossings when the core
learns of them at most seven core cycles apart, since the pairing logic holds the marked
crossing of each bus for the seven cycles after it arrives. The core learns of a crossing
two or three core cycles after its capture, so the two can be one cycle further apart in
the core than at the pins, and the skew limit at the pins (section 2.3 of the interface) is
the seven cycles less that one.

5.3 Pairing
-----------

With ``DLOCK`` and ``TLOCK`` at 1, ``TRIG_RESET`` is cleared. The chip pairs the buses at
the next BCR crossing that carries the triplet marker (section 2.4 of the interface), and
``STATUS.PAIRED`` then reads 1. The BCR crossing that frames the doublet capture can itself
pair the buses, so after a doublet framing error ``PAIRED`` can read 1 again at once, and
only ``ERRORS.DFRAME`` shows the loss. The run control polls ``STATUS`` until ``PAIRED``
reads 1 and then tells the triplet sender to send hits. Training crossings that still
arrive are taken as crossings without hits, so the hand-over needs no exact timing.

The read phase is found at pairing and kept until pairing is lost. The trigger latency is
then the same for every crossing, 15 core cycles with every ``ALIGN`` field and
``READ_DELAY`` at 0, on the RTL and on the final netlist (testbench of run F7, limit 20).
``ALIGN`` and ``READ_DELAY`` add to it (sections 2.4 and 3.3 of the interface), so the
sector logic must be set for the latency that results.

5.4 Loss of pairing
-------------------

Pairing is lost on a doublet framing error, on a slip of either bus and on a reset of a
capture unit or of the trigger path. ``STATUS.PAIRED`` then falls to 0, and
``ERRORS.DFRAME``, ``ERRORS.DSLIP`` or ``ERRORS.TSLIP`` tells which error occurred
(section 2.4 of the interface). The chip then sends no candidates, asserts ``ro_busy`` and
ignores L1As. To recover, the triplet sender returns to training, a doublet capture that
lost its frame frames again at the next BCR, and the chip pairs again as in section 5.3.
The events of the L1As taken before the loss are still sent with their full windows
(section 4.1 of the interface). The event of every later L1A carries ``L1ID_INVALID``
until the readout is reset (section 6 of the interface), so the run control resets the
readout once pairing is back, and clears ``ERRORS``.

6. Trigger and readout
======================

6.1 Candidate output
--------------------

Each crossing gives two beats on ``cand_d`` with ``clk_out``, and the sector logic samples
each beat at the rising edge of ``clk_out`` after its launch ("Bushbuck-CM interface",
section 3.2). No pin marks beat 0, so the sector logic finds it from the training pair that
the chip sends while ``CONTROL.CAND_TRAIN`` is 1. Training is done after
``STATUS.PAIRED`` reads 1, because before pairing the training pair runs on a free phase.
The read phase is found again at each pairing, so the sector logic trains again after
every new pairing. ``CAND_TRAIN`` is then cleared, and the beats carry candidates once the
write takes effect.

6.2 Readout and BUSY
--------------------

``ro_d`` carries one event for every accepted L1A at one bit per ``clk_out`` cycle, in the
frame of "Bushbuck-CM interface", section 4.3, and the receiver checks each event by its
CRC-8. The readout is started by clearing ``RO_RESET`` once the chip is paired. The L1 ID
of the first L1A after that is 0, and ``ro_busy`` stays asserted until *L* + 2 crossings
have been written (section 4.2 of the interface). The line carries at most about 153,000
full events per second ("Bushbuck-CM design plan", section 9.1, estimate).

The trigger system must hold back L1As while ``ro_busy`` is asserted. An L1A that arrives
after ``ro_busy`` has been low for the previous 16 crossings is never dropped. L1As sent
while the BUSY loop reacts are still accepted while fewer than 64 events wait, and one
that is dropped is counted in the L1 ID and reported by ``OVERFLOW`` in the next event and
in ``ERRORS``. Through SPI, ``STATUS.BUSY`` reads ``ro_busy`` and ``DERAND_WORDS`` the
fill of the derandomizer. From release 1.2 each event also carries ``BUSY_SEEN`` (H0 bit
4), set when ``ro_busy`` was asserted since the previous event's header, so the readout
system sees every BUSY period in the data even when it misses the line. The first event
after a readout reset always has it set.

6.3 Upset monitoring
--------------------

The configuration is protected against upsets as stated in "Bushbuck-CM interface",
section 5.3. ``seu_flag`` is a sticky output that rises on either of the two upset bits of
``ERRORS`` (section 5.2 of the interface), and the board routes it to the monitoring of
the trigger system. The two bits need different actions:

- ``ERRORS.TMR`` means that a copy of ``CONTROL`` or ``LATENCY`` was corrected. The chip
  has already restored it, so the bit is only counted and cleared.
- ``ERRORS.PARITY`` means that a configuration register no longer matches its stored
  parity. The chip keeps the changed value, so the run control reads back every
  configuration register, rewrites those that differ from the written values, and then
  clears the bit.

A bit is cleared by writing 1 to it. An error in the same cycle keeps the bit set, so
``ERRORS`` is read again after the clear, and ``seu_flag`` falls when both upset bits are
0. The path from the chip to the monitoring can be checked during a run with the injection
alias of ``LATENCY`` (section 5.4 of the interface). A write there of a value other than
the latency sets ``ERRORS.TMR`` and ``seu_flag`` but never changes the voted latency. An
injection into a configuration register does change its value, so it is followed by a
normal write of that register.

From release 2.1 each event carries ``SEU_SEEN`` (H0 bit 5), set when ``seu_flag`` was
asserted since the previous event's header, so an upset that was flagged and cleared between
two polls of the pin still shows in the data. A readout reset clears it without clearing
``ERRORS``, so an upset that was flagged and cleared between the last header and the end of a
readout reset is reported in no event.

7. Timing at the pads
=====================

Each interface is timed at the pins against the rising edge of its clock at that clock's
own pin, with the board loads of section 1.4, 5% OCV and the uncertainties of section 2.2.
The budgets and the worst slack of run F7 over its three corners are given below. A setup
slack is time that the board may add to the budget, for example as flight time or as a
later launch by the sender. A hold slack at an input is how much earlier than the clock
edge the data may change, and at an output it is what the receiver's hold time and the
skew between data and ``clk_out`` on the board may take.

.. table:: Port timing in the functional mode, run F7

   ======================================  ============  =================================  ================  ===============
   Ports                                   Clock         Budget at the pins                 Setup slack (ns)  Hold slack (ns)
   ======================================  ============  =================================  ================  ===============
   ``dbus_d``, ``dbus_l1a``, ``dbus_bcr``  ``dbus_clk``  valid from 5.6 ns after the edge   +2.787 (slow)     +0.187 (fast)
                                                         until the next edge
   ``tbus_d``                              ``tbus_clk``  valid from 5.6 ns after the edge   +2.608 (slow)     +0.153 (fast)
                                                         until the next edge
   ``cand_d``                              ``clk_out``   valid 6.2 ns before the next edge  +2.706 (slow)     +0.408 (fast)
   ``ro_d``, ``ro_busy``, ``seu_flag``     ``clk_out``   valid 5.0 ns before the next edge  +4.254 (slow)     +0.120 (fast)
   ``spi_cs_n``, ``spi_mosi``              ``spi_sclk``  valid from 45 ns after the edge    +53.158 (slow)    +0.105 (fast)
                                                         until the next edge
   ``spi_miso``                            ``spi_sclk``  valid 45 ns before the next edge   +46.842 (slow)    +2.461 (fast)
   ``rst_n``                               none          one core period from the pad to    +0.750 (slow)     not checked
                                                         every synchronizer and reset mux
   ======================================  ============  =================================  ================  ===============

Among the inputs timed to a clock, the triplet bus has the least setup room (``tbus_d[12]``
into the triplet capture), while the worst setup path of the chip (+0.670 ns) lies inside
the core, from the matrix to the candidate select. The outputs timed to ``clk_out`` gain
the delay of the ``clk_out`` pad, because the receiver samples with ``clk_out`` as it
arrives. Each of those lines must therefore be routed with ``clk_out`` so that the
receiver sees both with the same board delay. The worst hold path of the SPI inputs runs
from ``spi_mosi`` into the write data register, and no other path into an SPI register
has less hold slack. The shift mode has budgets of its own (section 8).

8. Test mode and scan
=====================

``test_mode`` and ``scan_en`` must be held at 0 in operation ("Bushbuck-CM interface",
section 1), and the board ties both low. With ``test_mode`` at 1, ``dbus_d[7:0]`` become
the inputs and ``cand_d[7:0]`` the outputs of eight scan chains, every register is clocked
by ``clk_core``, and ``scan_en`` selects shift. ``clk_out`` then forwards ``clk_core``,
and the bus clocks and ``spi_sclk`` are not used. ``rst_n`` clears every register directly
in test mode, so it is held high while the chains shift. The chains hold 510 flops each on
chains 0 to 3 and 509 on chains 4 to 7 (4,076 in all), as traced in the final DEF of run
F7 ("Bushbuck-CM pinout", section 4). The SRAMs are not in the chains, and their built-in
test inputs are held inactive, so the memories are tested only through the function.

The chains shift at up to 20 MHz, so one load takes 510 cycles, about 25.5 us. Every data
port has a tester budget of 20% of the 50 ns period (10 ns) against ``clk_core`` at its
pin. ``rst_n`` and ``scan_en`` pass three delay cells behind their pads, as ``clk_core``
does ahead of the core clock tree, so the tester drives them against ``clk_core`` at its
pin as before, and run F7 gives them +0.275 ns of removal slack (``rst_n``) and +0.250 ns
of hold slack (``scan_en``) at the fast corner. The shift mode is met with +28.883 ns of
setup slack at the slow corner and +0.016 ns of hold slack at the fast corner (run F7).
That hold figure, the smallest of the chip, lies on a scan path from the doublet capture
into the matrix. The worst hold path from an input has +0.021 ns (``tbus_d[6]`` into the
triplet capture), so the tester must not change any input before the ``clk_core`` edge at
the pins.

9. Estimates
============

The figures below rest on models or rules that the kit does not state for this use, so
they are estimates. Each is given with its reason.

.. table:: Estimated figures

   ==================================  ==========================================  ====================================================
   Figure                              Value                                       Reason
   ==================================  ==========================================  ====================================================
   DC limit of a core supply pad       155 mA                                      The PDK gives no DC electromigration limit for its
                                                                                   pad cells. The limit is taken from the technology
                                                                                   LEF's current density on one branch of the core
                                                                                   ring ("Bushbuck-CM design plan", section 9.2). The
                                                                                   worst pad carries 18.6 mA (run F7).
   SRAM timing at the fast corner      hold at the SRAM pins met with +0.022 ns    The fast corner is at -40 C, and the kit's only
                                       (run F7), access times of 2.39 to 2.73 ns   fast SRAM view is at -55 C, which the fast corner
                                                                                   and the fast timing model take instead (design
                                                                                   plan, section 8). Hold into the SRAMs is repaired
                                                                                   with the same margin as every other endpoint, and
                                                                                   it is the chip's smallest functional hold slack.
   Every SRAM figure                   access, setup and hold times                They come from the PDK's macro timing models, not
                                                                                   from a characterization of the layout.
   I/O supply current                  at most 15 mA                               The plan's estimate from the 10 pF loads (design
                                                                                   plan, section 9.1). No sign-off check measures it.
   Output pad delay into 10 pF         section 1.4                                 The load exceeds the largest load that the 16 mA pad
                                                                                   states (2.1 pF at the slow corner, 6.5 pF at the
                                                                                   fast corner). It lies inside the pad's delay tables,
                                                                                   which reach 15 pF, and the sign-off configuration
                                                                                   lists the output pads with this reason.
   ==================================  ==========================================  ====================================================

The core power and current of section 1.2 are measured at the typical corner on the
testbench's workload, not at the fast corner or on a worst-case pattern. The grid's sizing
for each rail (section 1.2) leaves more than twice the measured current for both.

10. Hand-off views
==================

``make views`` writes the views below into ``build/views`` from the final routed database
and checks each against the GDS, the DEF or the sign-off run of the same layout, and
``make signoff`` runs it after the sign-off command.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 26 26 26

   * - File
     - Contents
     - Made by
     - Checked against
   * - ``cm_chip.gds``
     - full chip with pads, bond pads, SRAMs, seal ring and fill
     - copy of ``build/flow/final/cm_chip.gds``
     - the SHA-256 of the GDS that the sign-off run read for DRC and LVS
   * - ``cm_chip.lef``
     - 2,322 um outline, 72 signal pins on Metal5 and 12 supply pins on TopMetal2, each
       on its bond pad, and every layer obstructed
     - abstract of the final database, with the supply pins cut to their bond pads
     - outline against the GDS die area and extent, each pin shape against the GDS pin
       shape, label, pad metal of its layer and passivation opening, pin names against
       the DEF
   * - ``cm_chip.v``
     - flat gate netlist without fill, decap and antenna cells, pad spacers and bond pads
     - netlist of the final database
     - every instance and its master against the DEF less its cells without logic (28,555
       instances in run F7), 72 ports against the DEF's signal pins
   * - ``cm_chip_CORNER.spef``
     - parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - one extraction of the final DEF by OpenROAD with the kit's rules, capacitance unit
       1.12, 1 and 0.88 pF
     - line for line against the sign-off run's parasitics of the same corner, the date
       aside
   * - ``cm_chip_CORNER.lib``
     - timing model of the functional mode at each corner, with an arc from ``clk_core``
       to ``clk_out`` and none for ``rst_n``
     - timer on the final database with that corner's libraries and SPEF alone, one
       corner a session
     - port slacks in context against the sign-off run's port paths of the corner
       (section 10.1), pins against the netlist's ports
   * - ``cm_chip_func.sdc``, ``cm_chip_shift.sdc``
     - constraints of each mode on the final netlist, with propagated clocks
     - timer, from ``constraints/cm_chip_MODE.sdc`` with the clock tree built
     - every command against the constraints that the sign-off read in that mode at
       each corner, the capacitance unit aside

The views are build products and are not kept in the repository. The kit's
extraction rules hold one model, so the three SPEF files carry one extraction
and differ only in their capacitance unit, the scaling with which the sign-off
times its slow (max RC) and fast (min RC) corners. The fast model takes the
SRAMs' -55 C view, as the sign-off does. The pin capacitance of the models is
that of the pad cell, since neither the SPEF nor the sign-off counts the bond
pad's own plate.

10.1 Timing models in context
-----------------------------

Each model is checked as an integrator would use it. A netlist holding one
instance of the model is timed with the abstract, the board drivers of the
kit's cell Liberty at the same corner and ``cm_chip_func.sdc`` less the
readout clock, which has no pin in the model. Each port's worst slack is then
compared with the port paths in the sign-off run's timing of that corner. The
same context applies in use:

- ``clk_out`` is a clock generated from ``clk_core`` divided by two at the
  ``clk_out`` pin, and it is timed through the model's arc from ``clk_core``.
- The outputs on ``clk_out`` leave on every second ``clk_core`` edge, so a
  multicycle of 2 for setup and 1 for hold, counted in ``clk_core`` cycles at
  the start, applies from ``clk_core`` to ``clk_out``.
- The delay arcs carry no derate, while the setup and hold arcs of the inputs
  include it, so the 5% early and late cell and net derates of the constraints
  are applied in context.
- ``rst_n`` has no arc. It is asynchronous to every clock, and its bound of
  one core period from the pad is met inside the chip (slack +0.750 ns at the
  slow corner in sign-off run F7).

The tolerances are given in the table below, with the range of the model's
slack less the sign-off slack that the views check of run F7 found over the
three corners. The 25 ps covers the interpolation of the model's tables
between the slews and loads at which they were written. Outputs on
``clk_out`` are allowed more pessimism because the flat timing removes the
derates on the clock path of about 2.4 ns (slow) that the output registers
share with ``clk_out``, while the model's two arcs cannot share it. An input whose own
worst endpoint is listed under another start in the sign-off is held between
the worst sign-off slack of the endpoints that it reaches and the path listed
for it, and the worst input of each clock is compared outright.

.. table:: Tolerances of the models against sign-off

   ================================  =================  ===================  ========================================
   Ports                             Model above        Model below          Seen in the views check of run F7
   ================================  =================  ===================  ========================================
   Inputs, ``spi_miso``              25 ps              25 ps                -25 to +7 ps
   Outputs on ``clk_out``            25 ps              300 ps               76 to 267 ps below
   ================================  =================  ===================  ========================================
