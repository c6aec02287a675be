.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour seen outside
.. ----------------------------------------------------------------------------

==============================
Bushbuck-CM interface
==============================

Bushbuck-CM is the coincidence-matrix chip of the endcap muon trigger. For every
40.08 MHz bunch crossing it takes 48 doublet and 48 triplet wire hits on two
source-synchronous buses, finds up to two muon candidates and sends them as two
8-bit beats. Every crossing is kept for ``LATENCY`` crossings, and a level-1
accept (L1A) sends a three-crossing window, zero-suppressed and CRC-protected, on
one serial line. This document gives what is seen at the pins and through the
SPI registers. The reference model and the testbench are written from it.

1. Ports
========

The chip has 72 signal pads. Every output drives a 10 pF board load.

.. table:: Signal ports

   ==================  =====  ===========  ==========================================
   Port                Dir    Clock        Function
   ==================  =====  ===========  ==========================================
   ``clk_core``        in     (clock)      core clock, 160.32 MHz
   ``rst_n``           in     async        chip reset, active low
   ``dbus_clk``        in     (clock)      doublet bus clock, 80.16 MHz
   ``dbus_d[23:0]``    in     dbus_clk     doublet hit beats
   ``dbus_l1a``        in     dbus_clk     level-1 accept, held for both beats
   ``dbus_bcr``        in     dbus_clk     bunch counter reset, held for both beats
   ``tbus_clk``        in     (clock)      triplet bus clock, 80.16 MHz
   ``tbus_d[23:0]``    in     tbus_clk     triplet hit beats
   ``cand_d[7:0]``     out    clk_out      candidate beats
   ``clk_out``         out    (clock)      forwarded readout clock, 80.16 MHz
   ``ro_d``            out    clk_out      serial readout line, 80.16 Mb/s
   ``ro_busy``         out    clk_out      BUSY to the trigger system
   ``seu_flag``        out    clk_out      sticky configuration upset flag
   ``spi_sclk``        in     (clock)      SPI clock, 10 MHz at most
   ``spi_cs_n``        in     spi_sclk     SPI chip select, active low
   ``spi_mosi``        in     spi_sclk     SPI data in
   ``spi_miso``        out    spi_sclk     SPI data out
   ``scan_en``         in     static       scan shift enable, 0 in operation
   ``test_mode``       in     static       test mode, 0 in operation
   ==================  =====  ===========  ==========================================

A crossing lasts 24.95 ns: four ``clk_core`` cycles and two cycles of the bus
clocks and of ``clk_out``. The bus clocks have the frequency of ``clk_out`` and
a fixed phase that is not known to the chip. ``clk_out`` is ``clk_core`` divided
by two. Its phase is set by the end of ``rst_n``.

``clk_out`` is low while ``rst_n`` is low. Counting the rising edges of
``clk_core`` from the first one after ``rst_n`` rises, ``clk_out`` rises with
the third edge, then with the fifth, the seventh and every second edge after
them, and falls with the edges between. This holds until ``rst_n`` falls again
or ``test_mode`` rises. When ``rst_n`` rises less than one core cycle away from
a rising edge of ``clk_core``, the delays of the reset and clock paths inside
the chip decide whether that edge is counted, so the first rising edge of
``clk_out`` can come one core cycle earlier or later. With no delays, as in a
simulation of the RTL or of a netlist, an edge is counted when ``rst_n`` rose
before it.

``rst_n`` must be held low for at least four cycles of ``clk_core`` and of each
bus clock. ``scan_en`` and ``test_mode`` are held at 0 in operation. With
``test_mode`` at 1, ``dbus_d[7:0]`` are scan inputs, ``cand_d[7:0]`` are scan
outputs and every register is clocked by ``clk_core``.

2. Hit buses
============

2.1 Beats
---------

Each bus carries one crossing as two beats on consecutive rising edges of its
clock, beat 0 first. The table gives the channel held by each bit. Channel 0 is
bit 0 of a layer.

.. table:: Beat format

   ======  ===================================  ================================================
   Beat    ``dbus_d``                           ``tbus_d``
   ======  ===================================  ================================================
   0       [11:0] layer D0, [23:12] layer D1    [15:0] layer T0, [23:16] T1 channels 7 to 0
   1       [11:0] layer D2, [23:12] layer D3    [7:0] T1 channels 15 to 8, [23:8] layer T2
   ======  ===================================  ================================================

``dbus_l1a`` and ``dbus_bcr`` are held at the same value for both beats of their
crossing. The chip uses their value at beat 0. The crossing with ``dbus_bcr``
high is the BCR crossing, and the crossing with ``dbus_l1a`` high is an L1A
crossing.

Input data must be stable from 5.6 ns after the rising edge of the bus clock
until the next rising edge.

2.2 Doublet framing
-------------------

No pin marks beat 0. After its reset the doublet capture is unframed, and it
frames on the first beat with ``dbus_bcr`` high, which it takes as beat 0.
``STATUS.DLOCK`` then reads 1. At every later BCR crossing, the first beat with
``dbus_bcr`` high must be a beat 0. If it is a beat 1, ``ERRORS.DFRAME`` is set,
pairing is lost (section 2.4) and the capture frames again on that beat.

2.3 Triplet framing
-------------------

The triplet capture frames on a training pattern. Three beat values are defined.

.. table:: Triplet training beats

   =========  ================  ==========================================
   Name       Value             Use
   =========  ================  ==========================================
   ``P0``     ``24'h5AF0C3``    beat 0 of every training crossing
   ``P1``     ``24'hA50F3C``    beat 1 of a training crossing
   ``PM``     ``24'h3CA50F``    beat 1 of a marker crossing
   =========  ================  ==========================================

After its reset the triplet capture is unlocked. It locks on the first beat equal
to ``P0`` that is followed by a beat equal to ``P1`` or ``PM``, and takes the
``P0`` beat as beat 0. ``STATUS.TLOCK`` then reads 1. A crossing whose two beats
equal (``P0``, ``P1``) or (``P0``, ``PM``) is always delivered to the trigger as
a crossing with no hits.

The triplet sender must send training crossings whenever ``STATUS.PAIRED`` is 0,
and a marker crossing (``P0``, ``PM``) in each crossing in which the doublet bus
carries BCR. Beat 0 of the marker crossing must reach the pins within six core
cycles of beat 0 of the BCR crossing, earlier or later. Once ``STATUS.PAIRED``
reads 1 it sends hits.

2.4 Pairing and the crossing phase
----------------------------------

The chip pairs the buses at the first BCR crossing in which the doublet capture
is framed and the triplet capture is locked and receives a marker crossing.
``STATUS.PAIRED`` then reads 1. The BCR crossing that frames the doublet
capture, after its reset or a ``DFRAME``, can itself pair the buses. From the
crossing that pairs them on, doublet crossing *n* and triplet crossing *n* are
read together, once every four core cycles, ``READ_DELAY`` core cycles after the
first core cycle at which both are stable with one core cycle of margin, or one
cycle later where the read would then start in a ``clk_rd`` low cycle. The
latency so grows by 0, 2, 2 and 4 core cycles for ``READ_DELAY`` 0 to 3 at some
bus phases, and by 0, 0, 2 and 2 at the others. The read phase is kept until
pairing is lost.

Pairing is lost, and ``STATUS.PAIRED`` reads 0, when:

- either capture or the trigger path is reset (section 6),
- the doublet frame check fails (``ERRORS.DFRAME``),
- a bus slips. After pairing, each bus must deliver exactly one crossing in each
  crossing period, at the core-cycle phase found at pairing within one core
  cycle. A crossing that comes two core cycles (one beat) early or late, or a
  missing or extra crossing, sets ``ERRORS.DSLIP`` or ``ERRORS.TSLIP``. The
  slipped capture then drops its frame or lock and must be framed or trained
  again.

While unpaired, no crossing enters the trigger path or the latency buffer, the
candidate output is idle, ``ro_busy`` is asserted and L1As are ignored.

3. Trigger
==========

3.1 Function
------------

Every crossing read from the buses passes the steps below in order. The result
depends only on the hits and the configuration, and is computed for every
crossing.

#. **Masks.** A hit is removed when its bit in ``MASK_D0`` to ``MASK_T2`` is 1.
#. **Alignment.** Layer *k* is delayed by ``ALIGN`` field *k* (0 to 3
   crossings). The aligned layer of crossing *n* is the masked layer of crossing
   *n* minus the delay. Crossings from before pairing count as empty.
#. **Declustering.** In each layer, a cluster is a run of adjacent channels with
   hits that has no hit on either side. With ``DECLUSTER`` = *M* at 0 every hit
   passes unchanged. Otherwise a cluster of width *w* greater than *M* is removed,
   and one of width *w* at most *M*, starting at channel *s*, is replaced by the
   single channel *s* + floor((*w* - 1) / 2). An even cluster so gives its lower
   middle channel.
#. **OR masks.** In each layer of *N* channels, channel *i* below *N* - 1 is
   replaced by (hit *i*) OR (``ORMASK`` bit *i* AND hit *i* + 1). Channel *N* - 1
   is unchanged. This covers the half-channel stagger of the layers.
#. **Majorities.** Pivot row *r* (0 to 11) is set when at least three of the four
   doublet layers have channel *r*. Triplet channel *j* (0 to 15) is set when at
   least two of the three triplet layers have channel *j*.
#. **Matrix.** Row *r* has a centre *c* (its ``CENTER`` field, 0 to 15). For each
   offset *o* from -W to +W, with W = 7, the row sees a hit at *o* when
   0 <= *c* + *o* <= 15 and triplet channel *c* + *o* is set. The row fires when
   its pivot row is set and it sees a hit. Its offset is the hit *o* of smallest
   magnitude, and of -*d* and +*d* it is -*d*.
#. **Selection.** Candidate 0 is the fired row with the smallest offset
   magnitude, and candidate 1 the next one. Between equal magnitudes the lower
   row comes first.

3.2 Candidate output
--------------------

Each crossing gives two beats on ``cand_d``, beat 0 (candidate 0) and then beat
1 (candidate 1), launched on consecutive rising edges of ``clk_out``. The
receiver samples a beat at the rising edge of ``clk_out`` after its launch, and
the output is valid 6.2 ns before that edge.

.. table:: Candidate beat

   ========  ==================================================
   Bits      Field
   ========  ==================================================
   [7:4]     row, 0 to 11
   [3:0]     offset, two's complement, -7 to +7
   ========  ==================================================

A beat with no candidate is ``8'hF0``. While ``CONTROL.CAND_TRAIN`` is 1 every
crossing sends ``8'hA5`` in beat 0 and ``8'h5A`` in beat 1, from which the
receiver finds beat 0. While unpaired, or with the trigger path in reset, every
beat is ``8'hF0`` (or the training pair, on a free phase).

3.3 Latency
-----------

The trigger latency is counted from the later of the two bus clock rising edges
that capture beat 0 of a crossing, to the rising edge of ``clk_out`` that
launches beat 0 of that crossing's candidates, in core clock cycles rounded up.
With every ``ALIGN`` field at 0 and ``READ_DELAY`` at 0 it is at most 20 core
cycles, and it is the same for every crossing while the chip stays paired. The
trigger accepts one crossing every four core cycles.

4. Readout
==========

4.1 Latency buffer and windows
------------------------------

Every crossing read after pairing is written to the latency buffer as one
160-bit word: the 96 aligned hits (after masks and alignment), the 12 pivot rows
and 16 triplet majority channels, the two candidate beats found by the trigger,
also while ``CAND_TRAIN`` is 1, the 12-bit BCID and eight parity bits. The BCID
is 0 in the BCR crossing and counts crossings after it, modulo 4096.

An L1A in crossing *n* selects the window of crossings *n* - *L* - 1, *n* - *L*
and *n* - *L* + 1, where *L* is ``LATENCY`` (0 to 1023). The buffer serves every
*L* in that range. At *L* = 1023 the oldest word of a window is read in the same
crossing in which its address is written again, and the read returns the old
word.

A crossing is written to the latency buffer 20 to 22 core cycles after the later
of the two bus clock edges that capture its beat 0, later by the growth that
``READ_DELAY`` gives (section 2.4). Its L1A is taken by the readout at the same
rising edge of ``clk_out``, and is ignored when the readout is then in reset or
pairing has been lost. An L1A takes the ``LATENCY`` in force four core cycles
before that edge. An L1A that comes within two crossings after another L1A
takes the value of that one instead, so that windows that share crossings are
read with one value.

The stream of crossings starts at pairing and at the end of a readout reset, and
ends when pairing is lost. A word is valid when it was written after the stream
started. An event whose window holds a word that is not valid is sent empty,
with ``EMPTY`` set. The window of an L1A taken before a loss of pairing is read
in full from the words written before the loss, so a loss makes it empty only
when it holds a crossing that came after the loss (crossing *n* + 1 at *L* = 0).
The crossings still in the trigger path when pairing is lost are not written,
and their L1As are ignored.

4.2 Derandomizer and BUSY
-------------------------

The derandomizer holds 512 words and up to 64 events. Each crossing is stored
once where the windows of consecutive accepted events with one ``LATENCY``
overlap, so L1As on consecutive crossings are served. Windows of L1As three or
more crossings apart overlap only after a ``LATENCY`` write, and their common
crossings are then stored once for each event. Events are sent in the order of
their L1As.

An L1A is accepted when fewer than 64 events are waiting. Since 64 windows
hold at most 192 words, the 512 words never run short. Otherwise it is
dropped: it still counts in the L1 ID, and the event of the next L1A
that is accepted has ``OVERFLOW`` set. A readout reset clears a drop that no
accepted L1A has yet reported, with the L1 ID, so the first event after the
reset has ``OVERFLOW`` clear. An event waits from its L1A until its last word has been
read for the frame.

The count of waiting events that decides an L1A is taken at a rising edge of
``clk_out`` within eight crossings after the L1A crossing's beat 0. The last word
of an event is read for its frame when the frame reaches the last byte of its
second crossing block, candidate beat 1. The event stops waiting at the rising
edge of ``clk_out`` that launches the first bit of that byte, or, where
derandomizer writes take that cycle, at the first later edge whose cycle has
none (one edge later, or two during the flush after a loss of pairing of
section 4.1). An ``EMPTY`` event stops
waiting at the edge that launches the last bit of H2. The frames sent so show
at the pins how many events were waiting at each L1A.

``ro_busy`` is asserted while any of these holds:

- the readout is in reset, or the chip is unpaired,
- fewer than *L* + 2 crossings have been written since the stream started,
- the derandomizer holds ``BUSY_THRESHOLD`` words or more,
- 56 events or more are waiting.

``ro_busy`` follows its conditions at the next rising edge of ``clk_out`` after
they change in the readout, and rises at once when the readout enters reset.

An L1A that arrives while ``ro_busy`` has been low for the previous 16
crossings is never dropped.

4.3 Event frame
---------------

``ro_d`` is 0 when idle. An event is sent MSB first, one bit per ``clk_out``
cycle, as a start bit of 1 followed by bytes. There are at least two idle bits
between events. Bits change on the rising edge of ``clk_out`` and are valid
5.0 ns before the next one.

.. table:: Event bytes

   ============  ==========================================================
   Byte          Contents
   ============  ==========================================================
   H0            flags [7:0]
   H1            L1 ID [11:8] in bits [7:4], BCID [11:8] in bits [3:0]
   H2            L1 ID [7:0]
   H3            BCID [7:0]
   blocks        three crossing blocks, oldest first, left out when ``EMPTY``
   CRC           CRC-8 over H0 to the last block byte
   ============  ==========================================================

.. table:: Event flags

   =====  ==================  ====================================================
   Bit    Name                Set when
   =====  ==================  ====================================================
   0      ``EMPTY``           the window holds a word that is not valid
   1      ``PARITY``          a word of the window fails its parity check
   2      ``L1ID_INVALID``    pairing was lost after the readout reset ended and
                              before the event's L1A
   3      ``OVERFLOW``        an L1A was dropped since the previous event sent
   4      ``BUSY_SEEN``       ``ro_busy`` was asserted since the previous header
   5      ``SEU_SEEN``        ``seu_flag`` was asserted since the previous header
   7:6    0
   =====  ==================  ====================================================

``BUSY_SEEN`` (release 1.2) is sampled in the header load cycle: the
``clk_out`` cycle that ends at the rising edge launching the event's start bit,
at which edge H0 is loaded. H0 bit 4 is 1 when ``ro_busy`` was 1 in any
``clk_out`` cycle from the previous event's header load cycle up to, and not
including, this event's header load cycle; for the first event after a readout
reset, in any cycle since the reset ended. ``ro_busy`` in the header load cycle
itself is counted for the next event, not for this one. Since ``ro_busy`` is
asserted for at least *L* + 2 crossings after a readout reset ends (section
4.2), the first event after a readout reset always has ``BUSY_SEEN`` set. A chip
reset or a readout reset clears the flag. The CRC covers bit 4 as any other
header bit.

``SEU_SEEN`` (release 2.1) is taken from ``seu_flag`` in the same cycles.
Outside ``rst_n``, ``seu_flag`` changes only at rising edges of ``clk_out``
(section 5.2). H0 bit 5 is 1 when ``seu_flag`` was 1 in any ``clk_out`` cycle from
the previous event's header load cycle up to, and not including, this event's
header load cycle; for the first event after a readout reset or ``rst_n``, in any
cycle since that reset ended. ``seu_flag`` in the header load cycle itself is
counted for the next event. ``rst_n`` and a readout reset clear ``SEU_SEEN``. A
readout reset leaves ``ERRORS`` and ``seu_flag`` as they are, so the first event
after it has ``SEU_SEEN`` set while ``seu_flag`` stands, but an upset that was
flagged and cleared between the last header and the end of a readout reset is
reported in no event. ``rst_n`` clears ``ERRORS`` as well. The CRC covers bit 5
as any other header bit.

The L1 ID is the number of L1As received since the readout reset ended, modulo
4096, so the first L1A has L1 ID 0. The BCID is the one stored with the centre
word of the window, and 0 in an ``EMPTY`` event.

Each crossing block holds 16 data bytes, zero-suppressed, and the two candidate
beats. It starts with a 16-bit byte mask, high byte first, in which bit *i* is 1
when data byte *i* is not zero. The non-zero data bytes follow in increasing
order of *i*, then candidate beat 0 and candidate beat 1.

.. table:: Data bytes of a crossing block

   ===========  ==================================================
   Byte *i*     Contents
   ===========  ==================================================
   0 to 5       doublet hits, bits 47 to 0
   6 to 11      triplet hits, bits 47 to 0
   12           pivot rows [7:0]
   13           4'b0 and pivot rows [11:8]
   14           triplet majority [7:0]
   15           triplet majority [15:8]
   ===========  ==================================================

The 48 hits of a bus are numbered as its two beats put together, beat 1 above
beat 0, so that the doublet layers D0 to D3 hold bits 11 to 0, 23 to 12, 35 to
24 and 47 to 36, and the triplet layers T0 to T2 hold bits 15 to 0, 31 to 16 and
47 to 32. Byte 0 holds doublet bits 7 to 0, and byte 6 triplet bits 7 to 0.

The CRC-8 has the polynomial x^8 + x^2 + x + 1 (0x07), starts at 0, is not
reflected and has no final XOR. It is computed MSB first over the bytes.

The eight parity bits of a word are even parity over the 152 data bits, bit *p*
covering every data bit whose index modulo 8 is *p*. The data bits are numbered
in the order doublet hits (0 to 47), triplet hits (48 to 95), pivot rows (96 to
107), triplet majority (108 to 123), candidates (124 to 139, beat 0 first) and
BCID (140 to 151).

5. SPI and registers
====================

5.1 Frame
---------

The SPI slave works in mode 0 (``spi_sclk`` idle low) at up to 10 MHz. A frame
is 32 bits with ``spi_cs_n`` low, MSB first. ``spi_mosi`` is sampled on the
rising edge of ``spi_sclk``. ``spi_miso`` changes on the rising edge after the
master has sampled it, so that each bit is sampled one rising edge after it was
launched. The first MISO bit is launched by the falling edge of ``spi_cs_n``.

.. table:: SPI frame

   ========  =========================================================
   Bits      MOSI
   ========  =========================================================
   31        1 for a write, 0 for a read
   30:24     address
   23:16     ignored, time for the register read
   15:0      write data, ignored in a read
   ========  =========================================================

In bits 15 to 0 of every frame ``spi_miso`` carries the register at the
address as it was before the frame. All other MISO bits are 0. A write takes
effect within 16 core cycles after the 32nd rising edge. A frame with fewer
than 32 rising edges changes nothing, and edges after the 32nd are ignored until
``spi_cs_n`` rises. ``spi_cs_n`` must stay high for at least 200 ns between
frames. A frame in which ``rst_n`` is low at any time from its first rising edge of
``spi_sclk`` on changes nothing. A frame whose first rising edge comes after
``rst_n`` has risen is served.

5.2 Register map
----------------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Reads of an
unused address give 0, and writes to it, or to a read-only register, change
nothing. Address 0x40 + *A* is an injection alias of register *A* (section 5.4).

.. table:: Registers

   =======  ==================  ====  ========  ========================================
   Address  Name                Type  Reset     Fields
   =======  ==================  ====  ========  ========================================
   0x00     ``CHIP_ID``         RO    0xCB20    [15:8] chip 0xCB, [7:4] base layer set,
                                                [3:0] metal revision
   0x01     ``CONTROL``         TMR   0x0000    [0] DCAP_RESET, [1] TCAP_RESET,
                                                [2] TRIG_RESET, [3] RO_RESET,
                                                [4] CAND_TRAIN
   0x02     ``LATENCY``         TMR   0x0064    [9:0] L1A latency *L* in crossings
   0x03     ``STATUS``          RO    \-        [0] DLOCK, [1] TLOCK, [2] PAIRED,
                                                [3] BUSY
   0x04     ``ERRORS``          W1C   0x0000    [0] PARITY, [1] TMR, [2] DFRAME,
                                                [3] DSLIP, [4] TSLIP, [5] OVERFLOW
   0x05     ``DERAND_WORDS``    RO    0x0000    [9:0] words stored in the derandomizer
   0x08     ``MASK_D0``         CFG   0x0000    [11:0] channel masks of layer D0
   0x09     ``MASK_D1``         CFG   0x0000    [11:0] layer D1
   0x0A     ``MASK_D2``         CFG   0x0000    [11:0] layer D2
   0x0B     ``MASK_D3``         CFG   0x0000    [11:0] layer D3
   0x0C     ``MASK_T0``         CFG   0x0000    [15:0] layer T0
   0x0D     ``MASK_T1``         CFG   0x0000    [15:0] layer T1
   0x0E     ``MASK_T2``         CFG   0x0000    [15:0] layer T2
   0x0F     ``ALIGN``           CFG   0x0000    two bits per layer: [1:0] D0, [3:2] D1,
                                                [5:4] D2, [7:6] D3, [9:8] T0,
                                                [11:10] T1, [13:12] T2
   0x10     ``DECLUSTER``       CFG   0x0003    [2:0] largest cluster *M*, 0 = off
   0x11     ``ORMASK_D0``       CFG   0x0000    [10:0] OR mask of layer D0
   0x12     ``ORMASK_D1``       CFG   0x0000    [10:0] layer D1
   0x13     ``ORMASK_D2``       CFG   0x0000    [10:0] layer D2
   0x14     ``ORMASK_D3``       CFG   0x0000    [10:0] layer D3
   0x15     ``ORMASK_T0``       CFG   0x0000    [14:0] layer T0
   0x16     ``ORMASK_T1``       CFG   0x0000    [14:0] layer T1
   0x17     ``ORMASK_T2``       CFG   0x0000    [14:0] layer T2
   0x18     ``CENTER_A``        CFG   0x5432    centres of rows 0 to 3, four bits each,
                                                row 0 in [3:0]
   0x19     ``CENTER_B``        CFG   0x9876    rows 4 to 7
   0x1A     ``CENTER_C``        CFG   0xDCBA    rows 8 to 11
   0x1B     ``BUSY_THRESHOLD``  CFG   0x0090    [9:0] words
   0x1C     ``READ_DELAY``      CFG   0x0000    [1:0] extra core cycles before the read
   =======  ==================  ====  ========  ========================================

``STATUS.BUSY`` reads the state of ``ro_busy``. A bit of ``ERRORS`` is cleared
by writing 1 to it. When an error and its clear meet in one cycle, the bit stays
set. ``seu_flag`` is ``ERRORS.PARITY`` OR ``ERRORS.TMR``, loaded at every rising
edge of ``clk_out``, so it follows a change of either bit one or two core cycles
later. ``rst_n`` clears it at once. A write to ``ERRORS`` that takes effect at the
``clk_core`` edge that starts a ``clk_out`` cycle, or at the one in its middle,
reaches ``seu_flag`` at the end of that cycle. An error that is set at a rising
edge of ``clk_out`` and cleared at the next ``clk_core`` edge never reaches
``seu_flag``. With SPI alone this cannot occur, since an injection and a clear
are separate frames.

5.3 Upset protection
--------------------

Each CFG register stores a parity bit, the XOR of its 16 bits, written with the
register. Every core cycle the parity of every CFG register is checked, and a
mismatch sets ``ERRORS.PARITY``. The register keeps its value. The mismatch
stands until the register is written through its own address, or until a later
injection restores its parity, so ``ERRORS.PARITY`` can be cleared only after
that write or injection.

``CONTROL`` and ``LATENCY`` are triplicated. The chip uses and reads back the
bitwise majority of the three copies. Every core cycle a copy that differs from
the majority is rewritten with it, and ``ERRORS.TMR`` is set. When an SPI write
and a correction of the same register meet in one cycle, the write is taken
into all three copies. An injection that meets a correction of its register
writes the first copy only, and the correction writes the other two.

5.4 Error injection
-------------------

A write to 0x40 + *A* injects an error into register *A*. It reads as *A*.

- For a CFG register the data is written and the stored parity is kept, so
  ``ERRORS.PARITY`` and ``seu_flag`` are set while the parity of the data
  differs from the stored bit (section 5.3).
- For ``CONTROL`` or ``LATENCY`` only the first copy is written. When that
  changes the copy, the next correction restores it, ``ERRORS.TMR`` and
  ``seu_flag`` are set, and the voted value never changes. A write that leaves
  the copy as it was sets nothing.
- Unused bits of the data are dropped, as in any write.
- For any other register the write does nothing.

6. Resets
=========

``rst_n`` resets every domain and every register to its reset value. Each
domain can also be held in reset alone by its bit in ``CONTROL``, for as long as
the bit is 1. A domain in reset accepts no transfer at its ports and drives the
idle values of the table. Each reset ends within 16 core cycles and three
cycles of the domain's own clock after the write that clears its bit takes
effect.

The write reaches the domains at the ``clk_core`` edge after the one at which
it takes effect, and each domain leaves reset through two register stages on its
own clock. The readout leaves reset at the second rising edge of ``clk_out``
after that ``clk_core`` edge. The trigger path leaves reset at the second rising
edge of ``clk_core`` and at the second rising edge of ``clk_out`` after it. These
ends are fixed, since ``clk_out`` follows ``clk_core`` in the phase that ``rst_n``
sets. When that ``clk_core`` edge is itself a rising edge of ``clk_out``, the
delays of the clock paths inside the chip decide whether the request is taken at
it, so the end on ``clk_out`` can come one ``clk_out`` cycle later. With no
delays, as in a simulation of the RTL or of a netlist, it is taken there. A
capture domain leaves reset at the second or third rising edge of its bus clock
after that ``clk_core`` edge, since the bus clock is asynchronous to ``clk_core``.
After ``rst_n`` the readout leaves reset at the second rising edge of ``clk_out``
(section 1).

At the pins the end of a readout reset is known exactly after ``rst_n``, and
only within a window of up to nine ``clk_out`` cycles after a ``CONTROL`` write.
The window is that of the write itself, which takes effect within 16 core cycles
after the 32nd rising edge of ``spi_sclk`` (section 5.1) at a ``clk_core`` edge
set by the register file's synchronizer, since ``spi_sclk`` is asynchronous to
``clk_core``. The ``clk_out`` cycle that starts at the edge where the readout
leaves reset is the first one whose ``ro_busy`` and ``seu_flag`` count for
``BUSY_SEEN`` and ``SEU_SEEN`` of the first event (section 4.3).

.. table:: Domain resets

   ================  ===============================  ====================================
   Domain            Contents                         Effect of its reset alone
   ================  ===============================  ====================================
   doublet capture   ``dbus`` side of the chip        bus ignored, frame lost, pairing lost
   triplet capture   ``tbus`` side of the chip        bus ignored, lock lost, pairing lost
   trigger path      pairing, BCID, trigger,          pairing lost, candidates idle
                     candidate output
   readout           latency buffer, derandomizer,    events and L1 ID cleared, ``ro_d`` at 0
                     formatter, L1 ID                 (a frame in progress is cut),
                                                      ``ro_busy`` asserted
   ================  ===============================  ====================================

Losing pairing has the effects of section 2.4 and sets ``L1ID_INVALID`` in the
event of every later L1A until the readout is reset. The flag is taken with the
L1A, so an event whose L1A came before the loss keeps it clear, or set by an
earlier loss, even when it is sent after the loss. After pairing is found again, the stream
starts again (section 4.1), so ``ro_busy`` stays asserted for *L* + 2 crossings
and early L1As give ``EMPTY`` events. A readout reset alone clears the L1 ID and
every stored event, and a frame in progress stops at once. The register file is
reset only by ``rst_n``.

A loss of pairing sets ``L1ID_INVALID`` only when the readout has seen the chip
paired after its reset ended, so a loss while the readout is in reset marks no
event. One ``CONTROL`` write that clears ``RO_RESET`` and sets ``TRIG_RESET``
ends pairing before the readout leaves reset, and the events after it have
``L1ID_INVALID`` clear. When that write sets ``DCAP_RESET`` or ``TCAP_RESET``
instead, the loss and the end of the readout reset come within two ``clk_out``
cycles of each other, in an order set by the ``clk_out`` phase at which the
write takes effect. That order is free, and the events after the write may have
``L1ID_INVALID`` set or clear, all of them alike until a later loss sets it.

7. Requests that meet
=====================

The outcome is fixed wherever two requests meet on one address or resource.

.. table:: Conflicts

   ====================================================  =================================================
   Case                                                  Outcome
   ====================================================  =================================================
   SPI write and TMR correction of one register          the write is taken into all three copies
   Error and ``ERRORS`` clear in one cycle               the bit stays set
   ``ERRORS`` clear in a header load cycle               ``seu_flag`` changes at the end of that cycle, so
                                                         its value in that cycle counts for the next event
   Injection and TMR correction of one register          the first copy takes the injected data
   L1A with 64 events waiting                            L1A dropped, counted, ``OVERFLOW`` on next event
   L1As up to two crossings apart                        one ``LATENCY``, shared crossings stored once,
                                                         every event complete
   Windows that overlap after a ``LATENCY`` write        common crossings stored for each event
   Domain reset during an SPI frame                      the frame is served (SPI is reset only by rst_n)
   ``rst_n`` during an SPI frame                         the frame changes nothing
   Readout reset during a readout frame                  the frame stops, ``ro_d`` goes to 0
   Latency buffer read at the address being written      the read returns the old word
   One write clears ``RO_RESET``, sets ``TRIG_RESET``    pairing lost first, ``L1ID_INVALID`` clear after
   One write clears ``RO_RESET``, sets ``DCAP_RESET``    order free, ``L1ID_INVALID`` set or clear after
   or ``TCAP_RESET``
   ====================================================  =================================================

8. Revisions
============

Each change of this document after the RTL freeze, with the release that first
carries it. Releases 1.0 and 1.1 follow the text in the *Old* column.

.. table:: Revision notes

   =======  =========  ==================================  ==================================================  ==================================================
   Release  Section    Old text                            New text                                            Reason
   =======  =========  ==================================  ==================================================  ==================================================
   1.2      4.3        Event flags: bits 7:4 are 0         Bit 4 is ``BUSY_SEEN``, sampled in the header        the readout system asks to see, in each event,
                                                           load cycle; bits 7:5 are 0                           whether the chip was busy since the previous one
   1.2      5.2        ``CHIP_ID`` reads 0xCB01,           ``CHIP_ID`` reads 0xCB02: [15:8] chip 0xCB,          software must tell a metal revision from its base
                       "identifier"                        [7:0] revision (0x01 in releases 1.0 and 1.1)
   2.0      2.4        ``READ_DELAY``: "later by that      later by that many core cycles, or by one more       states the rule that every release has had, which
                       many core cycles"                   where the read would otherwise start in a            keeps the hand-over off the rising ``clk_rd`` edge
                                                           ``clk_rd`` low cycle
   2.0      5.2        ``CHIP_ID`` 0xCB02, [7:0] revision  ``CHIP_ID`` reads 0xCB10: [7:4] base layer set 1,   a new base layer set needs its own number, and a
                                                           [3:0] metal revision 0 of that set                  metal revision must be able to change its own field
   2.0      1          "Its phase is set by the end of     ``clk_out`` is low in reset and rises first with     states the phase that every release has had, so
                       ``rst_n``"                          the third ``clk_core`` edge after ``rst_n`` rises    that a receiver and a testbench can check it
   2.1      4.3        Event flags: bits 7:5 are 0         Bit 5 is ``SEU_SEEN``, counted as ``BUSY_SEEN``      offline data quality must see an upset that was
                                                           from ``seu_flag``; bits 7:6 are 0                    flagged and cleared between two polls of the pin
   2.1      5.2        ``CHIP_ID`` reads 0xCB10            ``CHIP_ID`` reads 0xCB11: base layer set 1, metal    release 2.1 is the first metal revision of
                                                           revision 1                                           release 2.0
   2.1      5.2        ``seu_flag`` is ``ERRORS.PARITY``   the same, loaded at every rising ``clk_out`` edge    states the timing that every release has had, on
                       OR ``ERRORS.TMR``                   one or two core cycles after ``ERRORS``              which ``SEU_SEEN`` depends
   2.1      7          \-                                  ``ERRORS`` clear in a header load cycle: counted     fixes the outcome where the clear meets the
                                                           for the next event                                   sampling of ``SEU_SEEN``
   2.1      4.2        "the next event sent has            the event of the next L1A that is accepted has       states the rule that every release has had, which
                       ``OVERFLOW`` set"                   ``OVERFLOW`` set                                     names no sending time
   2.1      5.3, 5.4   Injection: "the next correction     restores the copy only when the write changed it;    states the function that every release has had,
                       restores it"                        a parity mismatch stands until the register is       on which ``SEU_SEEN`` depends
                                                           written through its own address
   3.0      5.2        ``CHIP_ID`` reads 0xCB11            ``CHIP_ID`` reads 0xCB20: base layer set 2, metal    release 3.0 is a new base layer set, which takes
                                                           revision 0                                           release 2.1's function into its RTL
   3.0      4.2        \-                                  a readout reset clears a drop not yet reported,     states the function that every release has had,
                                                           and the first event after it has ``OVERFLOW``        which the text left open
                                                           clear
   3.0      4.2        "An event waits from its L1A until  the same; the count is taken within eight           states the timing that every release has had, from
                       its last word has been read for     crossings after the L1A, and the event stops        which the pins show whether an L1A had to be
                       the frame"                          waiting with the first bit of candidate beat 1      accepted or dropped
                                                           of its second block, or one cycle later
   3.0      4.3, 6     ``L1ID_INVALID``: "pairing was      pairing was lost after the readout reset ended      states the rule that every release has had, which
                       lost since the readout reset        and before the event's L1A; after a write of        takes the flag with the L1A and not when the event
                       ended"                              free order, all events alike                        is sent
   3.0      6          "Each reset ends within 16 core     the same, and the readout leaves reset at the       states the end of a readout reset that every
                       cycles and three cycles of the      second rising ``clk_out`` edge after the            release has had, from which ``BUSY_SEEN`` and
                       domain's own clock after the        ``clk_core`` edge that follows the effect, and      ``SEU_SEEN`` of the first event count
                       write takes effect"                 at the second after ``rst_n`` rises
   3.0      4.1        \-                                  an L1A takes the ``LATENCY`` in force four core     a write while windows were read gave one event
                                                           cycles before its crossing is written, or that of   words of two latencies
                                                           an L1A up to two crossings before it
   3.0      4.1        \-                                  delay from beat 0 at the pins to the latency        states the timing that every release has had, from
                                                           buffer's write and the readout's L1A                which the L1As counted near a loss follow
   3.0      4.1        the stream starts at pairing and    the same, and ends at a loss of pairing; the        the last two windows before a loss were sent
                       at the end of a readout reset       window of an L1A taken before the loss is read in   empty, with L1ID_INVALID on the last one
                                                           full from the words written before it
   3.0      2.4        \-                                  the BCR crossing that frames the doublet capture    states the function that every release has had,
                                                           can itself pair the buses                           which the text left open
   3.0      2.4        ``READ_DELAY``: "later by that      counted from the first stable cycle with its        states the rule that every release has had, from
                       many core cycles, or by one more"   margin, for 0 as well                               which the latency at each value follows
   3.0      4.1        "the two candidate beats"           the candidate beats found by the trigger, also      states the function that every release has had,
                                                           while ``CAND_TRAIN`` is 1                           which the text left open
   3.0      5.3, 5.4   a parity mismatch stands until the  the same, or until a later injection restores its   states the function that every release has had, in
                       register is written through its     parity                                              which the check is made anew every cycle
                       own address
   3.0      4.2        \-                                  ``ro_busy`` follows its conditions at the next      states the timing that every release has had, from
                                                           rising ``clk_out`` edge, and rises at once in       which ``BUSY_SEEN`` is judged
                                                           reset
   3.0      2.3        \-                                  skew limit between the marker and BCR crossings at  states the pairing window that every release has
                                                           the pins                                            had, which the text did not give
   3.0      4.2, 7     "Each crossing of the accepted      stored once where the windows of consecutive        after a ``LATENCY`` write the windows of L1As
                       windows is stored once, even where  accepted events with one ``LATENCY`` overlap        three or more crossings apart can overlap, and are
                       windows overlap"                                                                        stored apart
   =======  =========  ==================================  ==================================================  ==================================================

