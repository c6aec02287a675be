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

1. Supplies and pads
====================

1.1 Supplies
------------

The core and the I/O ring have their own supplies. Each supply net has three pads, spread
over the edges, as listed below.

.. table:: Supply pads

   =========  ===========  =======  =====================  =========================================
   Net        Supply       Nominal  Pad cell               Pads
   =========  ===========  =======  =====================  =========================================
   ``VDD``    core         1.2 V    ``sg13g2_IOPadVdd``    ``u_pad_vdd_w``, ``u_pad_vdd_e``,
                                                           ``u_pad_vdd_s``
   ``VSS``    core ground  0 V      ``sg13g2_IOPadVss``    ``u_pad_vss_w``, ``u_pad_vss_n``,
                                                           ``u_pad_vss_e``
   ``IOVDD``  I/O          3.3 V    ``sg13g2_IOPadIOVdd``  ``u_pad_iovdd_w``, ``u_pad_iovdd_n``,
                                                           ``u_pad_iovdd_s``
   ``IOVSS``  I/O ground   0 V      ``sg13g2_IOPadIOVss``  ``u_pad_iovss_n``, ``u_pad_iovss_e``,
                                                           ``u_pad_iovss_s``
   =========  ===========  =======  =====================  =========================================

Every supply pad must be bonded and connected, because the pad currents and the IR-drop
estimate of "Bushbuck-CM design plan", sections 9.2 and 9.3, take each of them as a
source. ``VSS`` and ``IOVSS`` are separate nets on the die, so the board joins both to its
ground. Timing is checked with the core at 1.08 V and 1.32 V and the I/O cells at 3.0 V
and 3.6 V, from -40 C to 125 C.

The core current is estimated in section 9.1 of the plan, which sizes the supply pads and
the grid for about twice that estimate. The I/O supply carries mainly the switching of the
board loads on the outputs.

1.2 Signal pads
---------------

The 72 signal pads carry the ports of "Bushbuck-CM interface", section 1, one port per
pad. Inputs are plain input cells (``sg13g2_IOPadIn``) at the 3.3 V levels of ``IOVDD``.
Every output uses the 16 mA cell (``sg13g2_IOPadOut16mA``), which is timed into the board
load given in that section. The interfaces are grouped by edge as below, and the slot of
each pad is given in "Bushbuck-CM pinout".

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

2. Clocks
=========

All timing of the chip derives from ``clk_core``, which enters through its own pad. The
chip divides it by two for the readout and forwards that clock on ``clk_out``, with a
phase fixed by the end of ``rst_n``. The frequencies and relations are those of
"Bushbuck-CM interface", section 1, and are summarized below for the board.

.. table:: Clocks at the pins

   ============  =====  ==============  ====================================================
   Clock         Dir    Frequency       Relation to ``clk_core``
   ============  =====  ==============  ====================================================
   ``clk_core``  in     160.32 MHz      reference, from the board
   ``clk_out``   out    80.16 MHz       ``clk_core`` divided by two, phase set by ``rst_n``
   ``dbus_clk``  in     80.16 MHz       same frequency as ``clk_out``, fixed unknown phase
   ``tbus_clk``  in     80.16 MHz       same frequency as ``clk_out``, fixed unknown phase
   ``spi_sclk``  in     10 MHz at most  asynchronous, idle low between frames
   ============  =====  ==============  ====================================================

The bus clocks must be locked in frequency to ``clk_core``, because the chip reads one
crossing from each bus every four core cycles. Their phase to ``clk_core`` may take any
value at pairing but must then stay within the tolerance of "Bushbuck-CM interface",
section 2.4. A larger drift is seen as a slip and loses pairing. The bus data timing at
the pins is given in section 2.1 of the interface, and the board must keep the skew
between each bus clock and its data within it.

The candidates, ``ro_d``, ``ro_busy`` and ``seu_flag`` are launched on ``clk_out``, and
their receivers sample them with ``clk_out`` as stated in sections 3.2 and 4.3 of the
interface. Each of these lines is routed with ``clk_out`` so that the receiver sees both
with the same board delay. ``spi_miso`` follows ``spi_sclk`` (section 5.1 of the
interface).

3. Power-up and reset
=====================

The chip has no power-on reset. Every register, the clock divider included, is cleared by
``rst_n``. The board brings the chip up as follows.

#. ``rst_n`` is held low while both supplies ramp, and ``test_mode`` and ``scan_en`` are
   held at 0.
#. ``clk_core``, ``dbus_clk`` and ``tbus_clk`` are started. ``rst_n`` stays low for at
   least the number of cycles of each clock that section 1 of the interface requires.
#. ``rst_n`` is released. ``clk_out`` starts with its phase set by that release, and each
   clock domain leaves reset on its own clock.

After the release every register holds its reset value ("Bushbuck-CM interface", section
5.2). The chip is unpaired, so ``cand_d`` is idle, ``ro_busy`` is asserted and L1As are
ignored (section 2.4 of the interface). An SPI frame whose first rising edge of
``spi_sclk`` follows the release is served, and a frame that overlaps ``rst_n`` changes
nothing (section 5.1).

Later resets use the ``CONTROL`` bits, which reset one domain each and leave the register
file and the SPI slave as they are. What each of them does is stated in section 6 of the
interface. ``rst_n`` is needed again only to restart the whole chip, and it then sets the
phase of ``clk_out`` again.

4. Configuration
================

The registers are read and written through SPI in mode 0 with 32-bit frames ("Bushbuck-CM
interface", section 5.1). A read returns the register in the same frame, and a write takes
effect within the time given there. A read of ``CHIP_ID`` checks the link.

The reset values of section 5.2 of the interface let the chip run with every channel
enabled, no alignment and no OR masks. The values that depend on the detector and the
trigger system must be written before data taking:

- ``LATENCY``, the distance *L* in crossings from a crossing to its L1A on ``dbus_l1a``
  (section 4.1 of the interface),
- ``CENTER_A`` to ``CENTER_C``, the triplet channel at the centre of each pivot row,
- ``ALIGN``, the delay of each layer, and ``READ_DELAY`` where the candidates must leave
  later,
- ``MASK_D0`` to ``MASK_T2`` for noisy or dead channels, ``ORMASK_D0`` to ``ORMASK_T2``
  for the layer stagger, and ``DECLUSTER``,
- ``BUSY_THRESHOLD`` where the trigger system needs an earlier BUSY.

The configuration is written with the trigger path and the readout held in reset, so that
no candidate or event comes from a partly written configuration. The sequence is:

#. Write ``CONTROL`` with ``TRIG_RESET`` and ``RO_RESET`` set. The capture units keep
   running, so the buses can be brought up in parallel (section 5 below).
#. Write every configuration register and read each back.
#. Clear ``ERRORS`` by writing 1 to each bit, and read it back as 0.

``ALIGN`` and ``READ_DELAY`` add to the trigger latency of section 3.3 of the interface,
so the sector logic must be set for the latency that results.

5. Bring-up of the hit buses
============================

5.1 Doublet bus
---------------

The doublet capture frames on the first beat with ``dbus_bcr`` high and then checks that
frame at every BCR ("Bushbuck-CM interface", section 2.2). The sender holds ``dbus_bcr``
high for both beats of the BCR crossing, and every BCR after the first must start on beat
0. ``STATUS.DLOCK`` reads 1 after the first BCR.

5.2 Triplet bus
---------------

The triplet sender sends training crossings whenever ``STATUS.PAIRED`` reads 0, and a
marker crossing in the crossing that carries BCR on the doublet bus (section 2.3 of the
interface). The trigger system must align the marker with the doublet BCR as seen at the
chip's pins, counting the delays of both front-end links. ``STATUS.TLOCK`` reads 1 once
the capture has locked on the training pattern.

5.3 Pairing
-----------

With ``DLOCK`` and ``TLOCK`` at 1, ``TRIG_RESET`` is cleared. The chip pairs the buses at
the next BCR crossing that carries the triplet marker (section 2.4 of the interface), and
``STATUS.PAIRED`` then reads 1. The run control polls ``STATUS`` until ``PAIRED`` reads 1
and then tells the triplet sender to send hits. Training crossings that still arrive are
taken as crossings without hits, so the hand-over needs no exact timing.

The read phase is found at pairing and kept until pairing is lost. The trigger latency is
then the same for every crossing (section 3.3 of the interface).

5.4 Loss of pairing
-------------------

Pairing is lost on a doublet framing error, on a slip of either bus and on a reset of a
capture unit or of the trigger path. ``STATUS.PAIRED`` then falls to 0, and
``ERRORS.DFRAME``, ``ERRORS.DSLIP`` or ``ERRORS.TSLIP`` tells which error occurred
(section 2.4 of the interface). The chip then sends no candidates, asserts ``ro_busy`` and
ignores L1As. To recover, the triplet sender returns to training, a doublet capture that
lost its frame frames again at the next BCR, and the chip pairs again as in section 5.3.
Every event after the loss carries ``L1ID_INVALID`` until the readout is reset (section 6
of the interface), so the run control resets the readout once pairing is back, and clears
``ERRORS``.

6. Candidate output
===================

Each crossing gives two beats on ``cand_d`` with ``clk_out``. No pin marks beat 0, so the
sector logic finds it from the training pair that the chip sends while
``CONTROL.CAND_TRAIN`` is 1 ("Bushbuck-CM interface", section 3.2). Training is done after
``STATUS.PAIRED`` reads 1, because before pairing the training pair runs on a free phase.
The read phase is found again at each pairing, so the sector logic trains again after
every new pairing. ``CAND_TRAIN`` is then cleared, and the beats carry candidates once the
write takes effect.

7. Readout and BUSY
===================

``ro_d`` carries one event for every accepted L1A, in the frame of "Bushbuck-CM
interface", section 4.3, and the receiver checks each event by its CRC-8. The readout is
started by clearing ``RO_RESET`` once the chip is paired. The L1 ID of the first L1A after
that is 0 (section 4.3 of the interface), and ``ro_busy`` stays asserted until *L* + 2
crossings have been written (section 4.2).

The trigger system must hold back L1As while ``ro_busy`` is asserted. An L1A that arrives
after ``ro_busy`` has been low for the time given in section 4.2 of the interface is never
dropped. L1As sent while the BUSY loop reacts are still accepted below the event limit of
that section, and one that is dropped is counted in the L1 ID and reported by ``OVERFLOW``
in the next event and in ``ERRORS``. Through SPI, ``STATUS.BUSY`` reads ``ro_busy`` and
``DERAND_WORDS`` the fill of the derandomizer.

8. Upset monitoring
===================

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

9. Test mode and scan
=====================

``test_mode`` and ``scan_en`` must be held at 0 in operation ("Bushbuck-CM interface",
section 1), and the board ties both low. With ``test_mode`` at 1, ``dbus_d[7:0]`` become
the inputs and ``cand_d[7:0]`` the outputs of eight scan chains, every register is clocked
by ``clk_core``, and ``scan_en`` selects shift. The chains shift at up to 20 MHz, and the
bus clocks and ``spi_sclk`` are not used. In test mode ``rst_n`` clears every register
directly, so it is held high while the chains shift. The chains and their lengths are
described in "Bushbuck-CM design plan", sections 12 and 13. The SRAMs are not in the
chains.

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
     - every instance and its master against the DEF less its cells without logic (30,173
       instances), 72 ports against the DEF's signal pins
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
  one core period from the pad is met inside the chip (slack +1.366 ns at the
  slow corner in sign-off run F5).

The tolerances are given in the table below. The 25 ps covers the
interpolation of the model's tables between the slews and loads at which they
were written. Outputs on ``clk_out`` are allowed more pessimism because the flat timing removes the derates on the
clock path of about 2.4 ns (slow) that the output registers share with
``clk_out``, while the model's two arcs cannot share it. An input whose own
worst endpoint is listed under another start in the sign-off is held between
the worst sign-off slack of the endpoints that it reaches and the path listed
for it, and the worst input of each clock is compared outright.

.. table:: Tolerances of the models against sign-off

   ================================  =================  ===================  ========================================
   Ports                             Model above        Model below          Seen (layout F3, sign-off run F5)
   ================================  =================  ===================  ========================================
   Inputs, ``spi_miso``              25 ps              25 ps                -22 to +8 ps
   Outputs on ``clk_out``            25 ps              300 ps               74 to 245 ps below
   ================================  =================  ===================  ========================================
