.. ----------------------------------------------------------------------------
.. plan.rst : specification with floorplan and clocking
.. ----------------------------------------------------------------------------

=======================
Bushbuck-CM design plan
=======================

Bushbuck-CM is the coincidence-matrix chip of the endcap muon trigger. It is one IHP
SG13G2 die with a ring of 84 pads, a core clocked at 160.32 MHz that takes one bunch
crossing every four core cycles, and six single-port SRAMs that hold the level-1 latency
buffer and the derandomizer. The top module ``cm_chip`` holds the pad cells and one
instance ``u_core`` of ``cm_core``. The chip is laid out flat, because at 21,795 cells
(section 4.4) a partition would add boundary budgets and timing abstracts without saving
run time. The ports, the registers and the behaviour seen outside are specified in
"Bushbuck-CM interface", to which this plan refers by section.

1. Function
===========

Each hit bus carries one crossing as two 24-bit beats at 80.16 MHz. A capture unit per
bus frames the beats ("Bushbuck-CM interface", sections 2.2 and 2.3) and writes each pair
into an elastic buffer of four crossing entries on its own bus clock. Once both buses are
paired (interface section 2.4), the core reads the doublet and triplet entries of one
crossing together, every four core cycles, at a phase that stays fixed until pairing is
lost.

The trigger path applies the channel masks and the per-layer alignment, declusters each
layer, applies the OR masks and forms the 3-of-4 doublet and 2-of-3 triplet majorities.
The matrix finds for each of the 12 pivot rows the smallest signed offset within
``MATRIX_WINDOW`` of the row's programmable centre, and the selection sends the two rows
of smallest offset magnitude as two 8-bit beats on ``cand_d`` with ``clk_out`` (interface
section 3).

Every paired crossing is also gathered into one 160-bit word and written into the
latency buffer. An L1A copies its three-crossing window into the derandomizer, which
stores a crossing once where the windows of consecutive events with one ``LATENCY``
overlap, and the formatter sends each event zero-suppressed, with BCID, L1 ID and CRC-8,
on ``ro_d`` at one bit per ``clk_out`` cycle (interface section 4). The SPI slave reads
and writes the register file. Its configuration is parity-checked in every core cycle,
and ``CONTROL`` and ``LATENCY`` are triplicated (interface section 5).

2. Clocks and modes
===================

2.1 Clocks
----------

The constraints and the specification's limits name the clocks as below.

.. table:: Clocks

   ============  ==========================================  ===========  ==============================================
   Clock         Source                                      Period (ns)  Registers
   ============  ==========================================  ===========  ==============================================
   ``clk_core``  port ``clk_core``                           6.2375       capture read side, trigger path, register file
   ``clk_rd``    ``clk_core`` divided by 2, generated at     12.475       latency buffer, derandomizer, formatter,
                 ``u_core/u_clkrst/u_mux_rd/u_cell/X``                    candidate output, ``seu_flag``
   ``clk_out``   ``clk_rd`` forwarded to port ``clk_out``    12.475       none, reference of all outputs but ``spi_miso``
   ``dbus_clk``  port ``dbus_clk``                           12.475       doublet capture write side
   ``tbus_clk``  port ``tbus_clk``                           12.475       triplet capture write side
   ``spi_sclk``  port ``spi_sclk``                           100          SPI bit counter and shift register
   ============  ==========================================  ===========  ==============================================

``dbus_clk``, ``tbus_clk`` and ``spi_sclk`` are asynchronous to ``clk_core``. The bus
clocks have the frequency of ``clk_rd`` and a fixed phase that the chip does not know.
``clk_rd`` comes from the divider register ``div_q``, which toggles in every ``clk_core``
cycle and is cleared by ``rst_n``. Every path between ``clk_core`` and ``clk_rd`` is
therefore synchronous and is timed without an exception. ``clk_rd`` is defined on the
output of its test clock multiplexer rather than on ``div_q``, because the clock tree
builder stops at a generated clock on a divider's own output.

Every clock has a setup uncertainty of 0.19 ns and a hold uncertainty of 50 ps. Timing is
signed off at slow (1.08 V, 125 C, maximum RC) and fast (1.32 V, -40 C, minimum RC), with
5% early and late derates on cells and nets.

2.2 Modes
---------

The chip is timed in the two modes below.

.. table:: Modes

   =========  ================  ================  =====================================  ==========================
   Mode       ``test_mode``     ``scan_en``       Clocks                                 Port budgets
   =========  ================  ================  =====================================  ==========================
   ``func``   0, case analysis  0, case analysis  the six clocks of section 2.1          section 7
   ``shift``  1, case analysis  free              ``clk_core`` at 50 ns, every register  20% of 50 ns on every port
   =========  ================  ================  =====================================  ==========================

In ``shift`` the clock multiplexers ``u_mux_rd``, ``u_mux_dbus``, ``u_mux_tbus`` and
``u_mux_sclk`` pass ``clk_core``, the divider is bypassed and every reset comes straight
from ``rst_n``. ``scan_en`` stays free so that both the shift paths and the scan-capture
paths between the former clock domains are timed, and none of the functional asynchronous
exceptions applies. Layout repair uses a third set of constraints with both test inputs
free, so that it sees the shift and scan-capture paths while it repairs the functional
ones.

2.3 Crossings
-------------

Every path between asynchronous clocks uses one of the schemes below. Each path is bounded
by ``set_max_delay -ignore_clock_latency`` of one core period (6.2375 ns) and has no hold
check.

.. table:: Clock-domain crossings

   ==========================  ==========================  ============================  ================================================
   From                        To                          Signals                       Scheme
   ==========================  ==========================  ============================  ================================================
   ``dbus_clk``, ``tbus_clk``  ``clk_core``                Gray write pointer (2 bits),  two-flop ``cm_sync`` per bit
                                                           frame or lock flag
   ``dbus_clk``                ``clk_core``                frame-error toggle            ``cm_sync``, edge decoded on ``clk_core``
   ``dbus_clk``, ``tbus_clk``  ``clk_core``                buffer entries (48 hits,      written before the pointer steps, read one core
                                                           flag, mark)                   cycle after the synchronized pointer shows them,
                                                                                         unchanged for the next three crossings
   ``clk_core``                ``dbus_clk``, ``tbus_clk``  ``drop_lock`` toggle          ``cm_sync`` on the bus clock
   ``spi_sclk``                ``clk_core``                ``rd_toggle``, ``wr_toggle``  ``cm_sync``
   ``spi_sclk``                ``clk_core``                address, write data           held from their toggle until the next frame
   ``clk_core``                ``spi_sclk``                ``rd_ack_toggle``, read data  ``cm_sync`` on ``spi_sclk``, read data held
   ``rst_n``                   every clocked domain        reset release                 ``cm_sync`` on the domain clock (section 3)
   ==========================  ==========================  ============================  ================================================

2.4 Clock trees
---------------

Each clock has a tree of its own, rooted at the ``clk_core`` pad for the core clock and
at the output of its test clock multiplexer for the others (``u_mux_rd``,
``u_mux_dbus``, ``u_mux_tbus``, ``u_mux_sclk``). The trees of release 2.0 are built as
follows, in the order of the flow.

- Readout root. After global placement the divider ``div_q``, the inverter that toggles it
  and ``u_mux_rd`` move to the centre of the readout clock's sinks, since the readout
  clock reaches every SRAM slice and the placer would leave the three cells where their
  few data pins pull them. The readout tree then starts amid its sinks, and the only long
  clock wire of the readout clock is the one from the pad to the divider, driven by a
  buffer of its own beside the pad.
- Gates at the leaves. Each clock gate of section 4.5 has its registers split by place
  into groups of at most four, and each group gets a copy of the gate at its centre, on
  the same enable, test enable and clock. The kit has one gate size, which drives four
  registers about as fast as a leaf buffer drives eight. The tree builder then takes the
  gates' clock pins as sinks, so a gated register arrives one gate after its leaf and no
  tree of its own stands behind the gate. The registers that run free arrive up to that
  gate's delay earlier (about 0.25 ns at the slow corner), which hold repair covers. The copies' enable and test enable pins are
  fanned out by buffers of their own, eight pins a buffer by place.
- Balance of the core and readout clocks. A readout register sees the pad, the divider's
  clock buffer, the divider, the multiplexer and the readout tree, a core register only
  the pad and the core tree. The readout tree's first cell is sized for the multiplexer
  that drives it: each size is tried and the one with the earliest mean readout arrival
  kept. Delay cells between the pad and the core tree's first buffer, chosen one at a
  time and the last one then sized, bring the mean core arrival to 0.03 ns before the
  mean readout arrival at the slow corner. Both choices are made on the placement
  estimate with Metal4's wire resistance and capacitance on every net: the router takes
  the 0.9 mm wire from the divider's clock buffer beside the pad to the divider on Metal4
  and Metal5, and the flow's default wire values (2.1 ohm/um) put the divider's output
  0.19 ns later than the extracted layout does. The divider has no delay cell of its
  own. In ``shift`` it is a scan flop, and sign-off holds its clock within 1.5 ns (3% of
  the test period) of the mean register arrival.
- Test roots. The test inputs of the bus and SCLK multiplexers take a buffer of their own
  at the pad, ahead of the core delay, because the tester drives the bus pins against
  ``clk_core`` at its pin. ``rst_n`` and ``scan_en`` take the core delay's cells behind
  their pads, so that their removal and hold in ``shift`` stay as without the delay.
- Forwarded clock. The ``clk_out`` pad takes a buffer on the branch of the candidate
  registers' leaf, sized so that the pad's arrival meets theirs.

The spare flops are no sinks (section 14.4). The mean arrival of the core registers at
the slow corner is the sum of the readout path ahead of its tree (pad, buffer, divider
and multiplexer) and the readout tree, because the core tree waits for the readout tree. The figures of the release are given in section 13.

3. Resets and domains
=====================

``rst_n`` resets every domain. It clears each domain's two-flop ``cm_sync``
asynchronously, and the release follows on the domain's own clock. The domain's bit of
``CONTROL`` (the voted value of its three copies, registered on ``clk_core``) enters the
same synchronizer as data, so a reset from ``CONTROL`` starts and ends within two cycles
of the domain clock. Only ``rst_n`` clears the synchronizers, because a clear mixed from
``rst_n`` and the control bit can start low at power-up and never show an edge to a
simulator. In ``test_mode`` every reset comes straight from ``rst_n``. The domains are
listed below.

.. table:: Reset domains

   ===============  ==========================  =============  ======================================  ===============
   Domain           Reset nets of ``u_clkrst``  Released on    Instances                               ``CONTROL`` bit
   ===============  ==========================  =============  ======================================  ===============
   doublet capture  ``rst_dcap_bus_n``,         ``dbus_clk``,  ``u_dcap``                              ``DCAP_RESET``
                    ``rst_dcap_core_n``         ``clk_core``
   triplet capture  ``rst_tcap_bus_n``,         ``tbus_clk``,  ``u_tcap``                              ``TCAP_RESET``
                    ``rst_tcap_core_n``         ``clk_core``
   trigger path     ``rst_trig_n``,             ``clk_core``,  ``u_ttc``, ``u_align``, ``u_decl``,     ``TRIG_RESET``
                    ``rst_trig_rd_n``           ``clk_rd``     ``u_maj``, ``u_matrix``, ``u_select``,
                                                               ``u_candtx``, ``clk_core`` side of
                                                               ``u_lbuf``
   readout          ``rst_ro_n``                ``clk_rd``     ``clk_rd`` side of ``u_lbuf``,          ``RO_RESET``
                                                               ``u_derand``, ``u_fmt``
   register file    ``rst_regs_n``              ``clk_core``   ``u_regs``                              none
   SPI              ``rst_spi_n``, which is     none           ``u_spi``                               none
                    ``rst_n`` itself
   ===============  ==========================  =============  ======================================  ===============

A domain in reset accepts no transfer at its ports and drives its idle values. What a
reset of one domain alone does to the others is given in section 6 of the interface.

The SPI domain has no release synchronizer, because ``spi_sclk`` toggles only inside
frames and a synchronizer would swallow the first edges of the first frame after a reset.
Its bit counter and shift register are cleared asynchronously while ``spi_cs_n`` is
high. A flag set at the first edge of a frame and cleared by ``rst_n`` gates the frame's
read request and its write, so a frame that ``rst_n`` cuts keeps its count and changes
nothing, and its tail is never read as a new frame. A frame takes effect only at its exact
bit count and only while the register file is out of reset. The end of ``rst_n`` sets the phase of ``clk_rd`` and
``clk_out``, because it releases ``div_q``.

The testbench resets each domain alone in mid-traffic, and makes an access in the first
cycle after each reset ends.

4. Units and pipeline
=====================

4.1 Units
---------

The units are listed below in data-flow order. The register counts are those of the RTL
as elaborated before synthesis, and are estimates of the netlist's. The counts of the first
synthesis are given by unit in section 4.4.

.. table:: Units

   =====================  ======================  ========================  =====================  ===========
   Module                 Instance                Clocks                    Reset domain           Registers
   =====================  ======================  ========================  =====================  ===========
   ``cm_capture``         ``u_dcap``, ``u_tcap``  bus clock, ``clk_core``   own capture            297 each
   ``cm_ttc``             ``u_ttc``               ``clk_core``              trigger path           47
   ``cm_align``           ``u_align``             ``clk_core``              trigger path           385
   ``cm_decluster``       ``u_decl``              ``clk_core``              trigger path           97
   ``cm_majority``        ``u_maj``               ``clk_core``              trigger path           29
   ``cm_matrix``          ``u_matrix``            ``clk_core``              trigger path           254
   ``cm_select``          ``u_select``            ``clk_core``              trigger path           174
   ``cm_cand_tx``         ``u_candtx``            ``clk_rd``                trigger path           11
   ``cm_latency_buffer``  ``u_lbuf``              ``clk_core``, ``clk_rd``  trigger path, readout  642
   ``cm_derandomizer``    ``u_derand``            ``clk_rd``                readout                1,316
   ``cm_formatter``       ``u_fmt``               ``clk_rd``                readout                73
   ``cm_spi``             ``u_spi``               ``spi_sclk``              SPI                    65
   ``cm_regs``            ``u_regs``              ``clk_core``, ``clk_rd``  register file          386
   ``cm_clkrst``          ``u_clkrst``            all                       ``rst_n`` only         22
   Total                                                                                           about 4,100
   =====================  ======================  ========================  =====================  ===========

By clock, about 1,950 registers run on ``clk_core``, 1,610 on ``clk_rd``, 470 on the two
bus clocks and 65 on ``spi_sclk``. The derandomizer's event queue of 64 entries (a 2-bit
step to the event's start, the 12-bit L1 ID and three flags) is the largest single block.

The SRAMs, synchronizers and clock multiplexers stand behind the wrappers ``cm_sram_*``,
``cm_sync`` and ``cm_clkmux``. From release 2.0 on, the registers that load in a small
fraction of their cycles are clocked through the gates of section 4.5. ``MATRIX_WINDOW`` is a
parameter of ``cm_matrix``, planned at 7 and legal from 5 to 7. After the first synthesis
it was set to the value that came nearest to the specification's 31,000 cells, which is 7,
the top of its range (section 4.4).

4.2 Pipeline
------------

The trigger path accepts one crossing every four core cycles. Every stage register loads
only when its valid input is 1, and each valid output is a one-cycle pulse. Stage numbers
count core cycles after the read, as below.

.. table:: Pipeline stages

   ========  =========================================  ===============================================
   Stage     Unit                                       Output
   ========  =========================================  ===============================================
   s0        ``cm_capture`` read register (both buses)  ``rd_valid``, ``rd_hits[47:0]``, ``rd_l1a``, ``rd_bcr``
   s1        ``cm_align``                               masked and aligned hits, with ``bcid`` and ``l1a``
                                                        from ``cm_ttc``
   s2        ``cm_decluster``                           cluster centres
   s3        ``cm_majority``                            ``pivot[11:0]``, ``tmaj[15:0]``
   s4, s5    ``cm_matrix``                              ``fire[11:0]``, ``offset[47:0]``
   s6, s7    ``cm_select``                              rows ordered by offset magnitude
   s8        ``cm_select``, station toward the north    ``cand[15:0]``, ``cand_toggle``
   after s8  ``cm_cand_tx`` on ``clk_rd``               ``cand_d``, beat 0 at the next rising ``clk_rd`` edge
   ========  =========================================  ===============================================

The read is placed in a core cycle in which ``clk_rd`` is high. Stage s8 then changes on a
falling edge of ``clk_rd`` and the next rising edge takes it, and the hand-over to
``clk_rd`` needs no synchronizer and has no race in simulation.

The latency buffer's hand-over register, which takes the word of s8, loads on the same
falling edges. A testbench assertion checks the rule on the RTL: ``cand``, ``cand_toggle``
and the toggle of the hand-over register may change only on a rising ``clk_core`` edge at
which ``clk_rd`` falls. A change on a rising ``clk_rd`` edge would pass zero-delay
simulation unseen at the pins, because the ``clk_rd`` registers then take the new value
where silicon takes the old one. A second assertion fails when a crossing starts in the
latency buffer during the flush after a loss of pairing (section 5.3). Both
(``tb/cm_handover_check.sv``) are bound to ``cm_core`` and run in every testbench run under
the simulator (``make handover``, part of ``make ci``). They are not part of the sign-off command's testbench, which must not reach
inside the design, and they are not bound in a netlist, which has no ``cm_core``.

4.3 Latency
-----------

The latency is counted as in section 3.3 of the interface, from the later of the two bus
clock edges that capture beat 0 of a crossing to the ``clk_out`` edge that launches beat 0
of its candidates, which is a rising edge of ``clk_rd``. At the worst bus phase the write
pointer changes just too late for a core clock edge, so the first synchronizer stage
takes it one cycle later (a metastable stage that resolves to the old value gives the
same), and the read must then move one cycle to fall in a cycle with ``clk_rd`` high. The
table counts each step at that phase, with every ``ALIGN`` field and ``READ_DELAY`` at 0.
*t* is the pointer's clock-to-output delay plus the first stage's setup time, a few
percent of a core cycle.

.. table:: Latency at the worst bus phase

   ===========================================================  =======  =========
   Step                                                         Cycles   Core edge
   ===========================================================  =======  =========
   Beat 1 captured, entry and Gray write pointer written        2        2
   First synchronizer stage takes the pointer, one cycle later  1 + *t*  3 + *t*
   Second synchronizer stage, ``new_valid`` and pairing         1        4 + *t*
   Margin cycle, ``rd_en`` registered                           1        5 + *t*
   Read moved into a cycle with ``clk_rd`` high                 1        6 + *t*
   s0 read register                                             1        7 + *t*
   s1 masks and alignment                                       1        8 + *t*
   s2 declustering                                              1        9 + *t*
   s3 OR masks and majorities                                   1        10 + *t*
   s4 and s5 matrix                                             2        12 + *t*
   s6 and s7 selection                                          2        14 + *t*
   s8 station toward the north pads                             1        15 + *t*
   Rising ``clk_rd`` edge launches beat 0                       1        16 + *t*
   Total, rounded up                                            17
   ===========================================================  =======  =========

Rounded up, the worst case is 17 core cycles against the specification's limit of 20, a
reserve of 3, and the best phase gives 15. The read phase is fixed at pairing and the
``clk_rd`` phase by ``rst_n``, so every crossing of a run has the same latency while the
chip stays paired. ``READ_DELAY`` is counted from the margin cycle, and the read then moves
one cycle more where it would start in a cycle with ``clk_rd`` low, as at 0
(interface 2.4), so that the hand-over register and the candidate registers never change on
a rising ``clk_rd`` edge. Where the read takes the table's move at 0, ``READ_DELAY`` 3
reads two cycles later, which gives 18 + *t*, or 19 cycles rounded up. At the same phase to
``clk_core``, but with ``clk_rd`` high in the margin cycle, the read needs no move and the
latency is 15 + *t* at 0, and ``READ_DELAY`` 3 reads four cycles later, which gives
19 + *t*, or 20. The worst case at 3 is therefore 20 core cycles. The specification's limit
of 20 holds with ``READ_DELAY`` at 0. The testbench measures the latency and its spread on
the RTL and on the final netlist, and the figures are given in section 13.

4.4 Size
--------

The planned size of the chip is 21,795 cells, the count of its first synthesis with
``MATRIX_WINDOW`` at 7. It replaces the 31,000 cells that the plan had taken from the
specification. A smaller window would only have moved the count further from that figure
(run record "First synthesis by unit"), and no logic was added or removed to approach it.
The die is unchanged at 2,322 um, because the 84-pad ring sets it (section 6), and the
specification's ceiling of 62,000 cells still applies.

The plan estimated the registers of each unit (section 4.1), but the cells only for the
whole chip, as about 4,100 registers and 27,000 other cells (section 9.1). The counts below
were made by ``make synth`` and ``make cell-count`` at commit ``60797f0``, on the RTL frozen
at ``6006ec4``. That netlist is the one of the first synthesis, with the same 21,795 cells
and 4,076 registers. A unit counts every cell under its instance path, including its SRAM
wrappers and synchronizers, so some figures differ slightly from the first synthesis
record, which counts by module. The registers and cells of each unit are compared below.

.. table:: Cells by unit at the first synthesis

   =====================  ============  =========  =========  ======  ======  ===========================================
   Module                 Instance      Registers  Registers  Other   Cells   Where the plan and the count part
                                        planned    counted    cells
   =====================  ============  =========  =========  ======  ======  ===========================================
   ``cm_derandomizer``    ``u_derand``  1,316      1,316      3,807   5,123   three SRAMs among the other cells
   ``cm_latency_buffer``  ``u_lbuf``    642        644        2,019   2,663   two registers more than planned, three SRAMs
   ``cm_matrix``          ``u_matrix``  254        254        2,172   2,426
   ``cm_regs``            ``u_regs``    386        386        1,530   1,916
   ``cm_formatter``       ``u_fmt``     73         56         1,634   1,690   the plan counted 17 registers too many
   ``cm_align``           ``u_align``   385        385        1,264   1,649
   ``cm_decluster``       ``u_decl``    97         97         1,370   1,467
   ``cm_select``          ``u_select``  174        174        1,271   1,445
   ``cm_capture``         ``u_tcap``    297        289        763     1,052   no L1A, BCR or frame-error registers on the
                                                                              triplet bus
   ``cm_capture``         ``u_dcap``    297        297        727     1,024
   ``cm_majority``        ``u_maj``     29         29         231     260
   ``cm_spi``             ``u_spi``     65         67         171     238     frame guard and acknowledge registers added
                                                                              after the plan
   ``cm_ttc``             ``u_ttc``     47         49         188     237     two registers more than planned
   ``cm_cand_tx``         ``u_candtx``  11         11         24      35
   ``cm_clkrst``          ``u_clkrst``  22         22         9       31
   ``cm_core``            ``u_core``    none       0          450     450     logic that synthesis moved across the unit
                                                                              borders
   ``cm_chip``            top           none       0          89      89      84 pad cells and 5 inverters
   Total                                about      4,076      17,719  21,795  31,000 cells planned
                                        4,100
   =====================  ============  =========  =========  ======  ======  ===========================================

The chip holds 4,076 registers against the 4,095 planned by unit, so the difference of
about 9,200 cells lies in the logic between the registers. The plan's 27,000 other cells
come to 6.6 for each register, and the synthesis gives 17,629 cells of logic, or 4.3 for
each. Most registers hold data rather than compute. The derandomizer, the latency buffer,
the register file, the alignment, both capture units, the SPI slave, the counters, the
candidate output and the clock unit hold 3,466 registers with 10,496 cells of logic, about
three for each register, mostly load enables and read selection. The matrix, the
declustering, the selection, the majorities and the formatter hold 610 registers with 6,678
cells of logic, and 455 cells lie outside the units. The matrix is already at the largest
window that the specification allows.

4.5 Clock gates
---------------

Release 2.0 clocks 3,478 of the 4,108 registers through 30 clock gates. Each gate is one
``cm_clkgate``, which wraps the kit's latch-based gate with a test enable
(``sg13g2_slgcp_1``). Its enable is a register of the gated clock's own domain or a few
gates of logic from such registers, so the latch holds it through the high phase and the
gate's setup and hold checks are timed like any other path, in both modes at every
corner, without an exception. ``scan_en`` drives every test enable, so in ``shift`` every
gate is open and every chain shifts. Nothing changes at the pins.

A gate costs about as much area as a scan flop and draws about as much clock power as one.
A bank is therefore gated only if it holds at least 16 registers and loads in at most
about a quarter of its cycles. Each register behind a gate keeps no load enable of its
own where the gate's enable is exactly its load condition, so the enable multiplexer of
each such register is gone. Where the gate's enable is wider than the load condition (the
capture entries, the event queue, the register file), the register keeps its condition.

Each gate also holds a register (``running``) that its domain's reset clears and the next
clock edge sets. The gate stays open while ``running`` is low, so the registers behind it
see clock edges in reset as the free-running ones do. The reset thus reaches the gate
through a register of the gate's own clock, not through the reset tree. The first edge
after a reset passes every gate whatever its enable, so a register behind a gate may take
one value there. That is harmless for data, which no valid bit announces yet, but not for
a toggle, which must change once per event. The hand-over toggles (``cand_toggle``,
``hand_toggle`` and ``rd_ack_toggle``) therefore run free, each with its own load
condition.

A gate is 30.8 um2, about half a scan flop. The layout places about 880 of them with the
copies of section 2.4, some 27,000 um2, while synthesis builds about 2,500 fewer cells than
for release 1.2, most of them the enable multiplexers that the gated registers no longer
need. The die stays at 2,322 um, set by the pad ring (section 6), and the utilization of
the release is given in section 13.

.. table:: Clock gates

   =====================================  ==========  ========================================  =========
   Gate                                   Clock       Enable                                    Registers
   =====================================  ==========  ========================================  =========
   ``u_derand/u_cg_queue``                clk_rd      ``accept``, or pairing lost               1,088
   ``u_regs/u_cg_cfg``                    clk_core    ``write_go``                              283
   ``u_align/u_cg_history``               clk_core    ``valid_in``, or pairing lost             288
   ``u_matrix/u_cg_window``               clk_core    ``valid_in``                              192
   ``u_lbuf/u_cg_hand``                   clk_core    ``hand_take``                             161
   ``u_derand/u_cg_latch``                clk_rd      ``read_pending``                          160
   ``u_select/u_cg_order``                clk_core    ``valid_in``                              138
   ``u_lbuf/g_slot[0,1].u_cg_hits``       clk_core    ``valid1`` and slot ``s1_slot``           109 each
   ``u_align/u_cg_load``                  clk_core    ``valid_in``                              96
   ``u_decl/u_cg_load``                   clk_core    ``valid_in``                              96
   ``u_matrix/u_cg_result``               clk_core    ``window_valid``                          60
   ``u_dcap/g_entry[0..3].u_cg_entry``    dbus_clk    framed, second beat, entry ``wr_idx``      50 each
   ``u_tcap/g_entry[0..3].u_cg_entry``    tbus_clk    framed, second beat, entry ``wr_idx``      50 each
   ``u_dcap/u_cg_read``                   clk_core    ``rd_en``                                 50
   ``u_tcap/u_cg_read``                   clk_core    ``rd_en``                                 48
   ``u_regs/u_cg_copies``                 clk_core    ``write_go``, or the copies differ        45
   ``u_lbuf/g_slot[0,1].u_cg_trigger``    clk_core    ``valid3`` and slot ``s3_slot``           28 each
   ``u_maj/u_cg_load``                    clk_core    ``valid_in``                              28
   ``u_regs/u_cg_request``                clk_core    ``rd_event`` or ``wr_event``              23
   ``u_select/u_cg_cand``                 clk_core    ``rank_valid``                            16
   ``u_regs/u_cg_read``                   clk_core    ``read_go``                               16
   ``u_select/u_cg_rank``                 clk_core    ``order_valid``                           16
   Total, 30 gates                                                                              3,478
   =====================================  ==========  ========================================  =========

The doublet entry's gate leaves out the BCR term of the entry's write condition, since
that term comes from the pins, so the gate opens in every second beat of a framed bus
whose write pointer points at the entry. The TMR copies are corrected in the cycle after
they disagree, as before, because a disagreement opens their gate.

The registers left free are the valid bits and counters of the pipeline, the capture
units' beat registers, the synchronizers, the formatter, the SPI slave, the candidate
output and the latency buffer's write side on ``clk_rd``. The write words of that side
load once per crossing, but their load condition follows the hand-over toggle of
``clk_core``, not a register of ``clk_rd`` a cycle ahead, so they stay free.

5. Memories
===========

5.1 Macros
----------

All six SRAMs are single-port macros of the PDK and run on ``clk_rd``. ``A_DLY`` is tied
to 1, the BIST inputs are held inactive and the bit masks are all ones. They are listed
below with their sizes from the LEF.

.. table:: SRAM macros

   ==================================  ====================================  =========  ===================  =====
   Instance                            Macro                                 Words      Size (um)            Slice
   ==================================  ====================================  =========  ===================  =====
   ``u_core/u_lbuf/u_ram_d/u_mem``     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  1024 x 64  784.48 x 336.46      D
   ``u_core/u_lbuf/u_ram_t/u_mem``     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  1024 x 64  784.48 x 336.46      T
   ``u_core/u_lbuf/u_ram_c/u_mem``     ``RM_IHPSG13_1P_1024x32_c2_bm_bist``  1024 x 32  416.64 x 336.46      C
   ``u_core/u_derand/u_ram_d/u_mem``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   512 x 64   784.48 x 191.34      D
   ``u_core/u_derand/u_ram_t/u_mem``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   512 x 64   784.48 x 191.34      T
   ``u_core/u_derand/u_ram_c/u_mem``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``   512 x 32   416.64 x 191.34      C
   ==================================  ====================================  =========  ===================  =====

5.2 Word layout
---------------

The 160-bit word holds the 96 aligned hits, the 28 majority bits, the two candidate beats,
the BCID and eight parity bits. It is split by source, so that the doublet and triplet
SRAMs stand where their buses enter the core, and the third slice takes the candidates,
the BCID and half the parity. The derandomizer stores the same words in the same slices.
The data-bit numbers and the parity rule are those of section 4.3 of the interface. The
fields of each SRAM word are below.

.. table:: SRAM word fields

   =====  ==========  ===========================  =============
   Slice  SRAM bits   Field                        Data bits
   =====  ==========  ===========================  =============
   D      [47:0]      doublet hits                 0 to 47
   D      [59:48]     pivot rows                   96 to 107
   D      [63:60]     parity bits 3 to 0
   T      [47:0]      triplet hits                 48 to 95
   T      [63:48]     triplet majority             108 to 123
   C      [15:0]      candidate beats, beat 0 low  124 to 139
   C      [27:16]     BCID                         140 to 151
   C      [31:28]     parity bits 7 to 4
   =====  ==========  ===========================  =============

5.3 Access slots
----------------

Each crossing gives every SRAM two ``clk_rd`` cycles, which are used as below. *L* is the
``LATENCY`` of the window being read, and *m* the last crossing written before a loss of
pairing.

.. table:: SRAM cycles of crossing k and of a flush

   ================  =======================================  ===================================================
   ``clk_rd`` cycle  Latency buffer                           Derandomizer
   ================  =======================================  ===================================================
   first             read word k - L - 1 (``A_REN``), when    read a word for the formatter, when one is waiting
                     an L1A came in crossing k, k - 1 or
                     k - 2
   second            write word k (``A_WEN``, ``A_REN`` low)  write word k - L - 1 from the latency buffer's read
                                                              data, when it belongs to an accepted window
   two after a loss  flush reads of words m - L and           write each flush word in the cycle after its read,
                     m - L + 1, no write                      when it belongs to an open window
   ================  =======================================  ===================================================

The latency buffer reads before it writes. At L = 1023 the oldest word of a window has the
address that is written in the same crossing, and the read returns the old word. A write
keeps ``A_REN`` low, so the read data stay on ``A_DOUT`` through the write cycle (a write
with ``A_REN`` high would write through). The derandomizer therefore takes the latency
buffer's read word in the write cycle of the same crossing, and the 64-bit transfer stays
inside each slice.

From release 2.0 on, the latency buffer skips the read, and its macros stay disabled in
that cycle, unless an L1A came with crossing k or one of the two crossings before it. The
derandomizer stores word k - L - 1 only in those crossings, since the window of an L1A is
read in its own crossing and the two after it, so the skipped reads are words that nothing
takes. A window is read with one *L*, the value that its L1A takes by section 4.1 of the
interface. An L1A within two crossings of an earlier one keeps that one's value, so windows
that share crossings read them at the same address.

A loss of pairing stops the crossings while the windows of the L1As in the last two
crossings before it still lack words. The crossings still in stages s1 to s8 when pairing
drops are discarded, and one that reaches the hand-over but not its write is dropped, so the
last crossing written is the last one that the latency buffer took while paired. Its
``clk_rd`` copy of the pairing falls within one core cycle of the loss, and the latency
buffer then makes two flush reads in the next two ``clk_rd`` cycles, as if two more
crossings had come but without a write. The derandomizer takes them as it takes crossings.
A flush word is valid as any word of the stream, except at L = 0 in the second step, where
it is the crossing that never came. The derandomizer marks an open event ``EMPTY`` from the
validity of each word it stores. Pairing stays off for two core cycles, and a crossing of
the new stream then passes the read and stages s0 to s8 before the hand-over, so its first
write comes at least five ``clk_rd`` cycles after the loss and never meets the flush. This
holds also where the framing BCR crossing pairs the buses again at once after a
``DFRAME``. An assertion of section 4.2 checks it in every testbench run.

The derandomizer stores a crossing once where the windows of L1As up to two crossings apart
share it, and needs at most one write per crossing, or per flush read. After a ``LATENCY``
write the windows of L1As three or more crossings apart can overlap, and their common
crossings are then stored once for each event. Formatter reads use the cycles without a
write. The derandomizer holds 512 words and 64 events, and accepts an L1A by the rule of
section 4.2 of the interface. Only byte-wide data, with the slice's non-zero flags and
parity partials, leave each slice for the formatter.

5.4 Derandomizer depth and BUSY
-------------------------------

An event's window is three crossings, and each crossing is one word in each of the three
derandomizer SRAMs (section 5.2). An event therefore takes three words of each SRAM, or one
or two where its L1A came within two crossings of the previous accepted one, whose window
it shares in part. The queue holds 64 events, so at most 192 of the 512 words of each SRAM
hold waiting data. The write address steps through all 512 words in turn, so every word is
written, but no more than 192 are in use at once.

The formatter sends one bit per ``clk_rd`` cycle, at 80.16 Mb/s. A frame holds the start
bit, four header bytes, three crossing blocks and the CRC byte, and each block holds its
two mask bytes, its non-zero data bytes and the two candidate beats (interface section
4.3). Between two frames the formatter spends eight cycles: two idle bits, and six cycles
in which it reads the next event's three words for the parity check. An ``EMPTY`` event
reads no word. A read that meets a derandomizer write waits one cycle, which adds at most
three cycles to an event. The readout time of each kind of event is below. The typical
event holds one muon in the centre crossing, whose hits in the seven layers, pivot row and
triplet majority channel fall in nine data bytes, and no other hit. The specification
states no occupancy, so the typical figures are estimates.

.. table:: Readout time by event (``make readout-queue``)

   ===========  ==========  ==========  ======================  =========  ==================
   Event        Data bytes  Frame bits  Cycles, start to start  Time (us)  Largest rate (kHz)
   ===========  ==========  ==========  ======================  =========  ==================
   Full         48          521         529                     6.60       151.5
   Typical      9           209         217                     2.71       369.4
   No hit       0           137         145                     1.81       552.8
   ``EMPTY``    none        41          43                      0.54       1,864
   ===========  ==========  ==========  ======================  =========  ==================

The largest rate is the L1A rate at which the line never rests. No queue depth lets the
chip send full events faster than 151.5 kHz.

The specification states no L1A rate, so the dead time is estimated at 100 kHz, the
usual level-1 rate at the LHC, and at 130 kHz. L1As are taken as random in time
(Poisson), and the events of one run as equal in size, which makes the queue an M/D/1
queue. ``ro_busy`` rises at ``BUSY_THRESHOLD`` words, which at the reset value of 144 is
48 events of three words, before the limit of 56 events applies. The time with
``ro_busy`` asserted is the dead time that the derandomizer adds.

.. table:: BUSY by L1A rate (estimate, ``make readout-queue``)

   =========  ==========  ============  ===================  ======================
   Event      Rate (kHz)  Line load     Mean events waiting  Time with ``ro_busy``
   =========  ==========  ============  ===================  ======================
   Full       100         0.660         1.30                 9.0e-17
   Typical    100         0.271         0.32                 2.5e-46
   Full       130         0.858         3.45                 7.1e-7
   Typical    130         0.352         0.45                 3.9e-38
   =========  ==========  ============  ===================  ======================

At 100 kHz the derandomizer adds no dead time worth counting, even with every event
full. BUSY at 48 events keeps the time with ``ro_busy`` asserted below 10^-6 up to 130 kHz
of full events, or 86% of the line. Above that the line decides the dead time, and a
deeper queue would only delay BUSY. The 64 entries leave room above BUSY for the L1As
that the trigger system sends while it reacts: 16 events of three words above 144 words,
or 8 events above the limit of 56, which L1As on consecutive crossings reach first
because their events take one word each. ``ro_busy`` reaches the pins about six crossings
after the L1A that raised it (interface 4.1), so with L1As on consecutive crossings five of
those 8 are already sent, and the trigger system can send 3 more after ``ro_busy`` rises
before one is dropped, and one more for each event that the line sends meanwhile.

The queue, not the SRAM, limits the store, so 320 words of each SRAM stay unused. Filling
them would take a queue of 170 events, about 1,800 more registers, and would not raise the
rate that the line carries. The 512-word macros are those that the specification names,
although the PDK's 256-word macros would hold the 192 words as well.

6. Die and core size
====================

The die is square and is set at RTL freeze by the larger of two sizes. The first is the
smallest ring of 21 pads per edge. The second is the core that gives 56% utilization,
counted as the standard-cell area of the scan netlist plus the SRAM area over the core
area, with the ring around it. The ring figures below come from the pad LEF and the
floorplan settings.

.. table:: Ring and core

   =========================================================  =============
   Item                                                       Size (um)
   =========================================================  =============
   I/O cell along the edge                                    80
   21 cells per edge, abutted                                 1,680
   Corner cell                                                180 x 180
   Bond pad outside the cells                                 70
   Seal-ring offset                                           70
   Die side, 1,680 + 2 x (180 + 70 + 70)                      2,320
   Fillers between pads that may not abut (west, south)       2
   Die side as laid out                                       2,322
   Core ring, two 5 um rings 2 um apart, 4.5 um off the core  16.5
   Space from pad cells to core, holding the core ring        17.5
   Core side, 2,322 - 2 x (320 + 17.5), snapped to rows       1,646.40 x 1,644.30
   Core area                                                  2,707,176 um2
   =========================================================  =============

The six SRAMs take 1,048,000 um2 (2 x 263,946 + 140,183 + 2 x 150,102 + 79,720), which is
38.7% of that core. At 56% the core holds 1,515,374 um2 of cells and SRAMs, and so at
most 467,374 um2 of standard cells. The ring sets the die while the scan netlist's cell
area stays at or below about 467,000 um2. Above that, the core side is the square root of
(cell area + 1,048,000) / 0.56, the die is 675 um larger, and each further 10,000 um2 of
cells adds about 5.4 um to the side. At the limit, the cells fill 28% of the core area
left outside the SRAMs, which leaves room for repeaters and pipeline stations.

The registers take much of the cell area. A scan flop (``sg13g2_sdfrbpq_1``) is 63.5 um2,
so the 4,100 registers of section 4.1 take about 260,000 um2 (estimate), and the two
sizes are close. The cell area of the first synthesis and of the scan netlist, and the
die side that follows from it, are given in section 13.

7. Port timing budgets
======================

7.1 Pad delays
--------------

Port budgets are taken against the clock edge at its pin, so each path includes its pad
cell, and the capture clock includes the clock's own pad and tree. The board driver is
``sg13g2_buf_8``, whose edge into the 0.22 pF of an input pad is about 0.19 ns at the
slow corner, and every output drives 10 pF. The pad delays below are read from the pad
Liberty at a 0.19 ns input edge with 0.048 pF on ``p2c`` (0.024 pF for a clock pad), and
at a 0.2 ns edge on ``c2p`` into 10 pF.

.. table:: Pad delays (ns)

   ==============================================  =========  =========  =========  =========
   Pad and arc                                     Slow rise  Slow fall  Fast rise  Fast fall
   ==============================================  =========  =========  =========  =========
   ``sg13g2_IOPadIn``, pad to ``p2c``, data        0.159      0.737      0.065      0.349
   ``sg13g2_IOPadIn``, pad to ``p2c``, clock       0.129      0.694      0.052      0.332
   ``sg13g2_IOPadOut16mA``, ``c2p`` to pad, 10 pF  4.308      4.050      1.882      1.508
   ``sg13g2_IOPadOut4mA``, ``c2p`` to pad, 10 pF   8.674      8.598      3.796      3.605
   ==============================================  =========  =========  =========  =========

The 4 mA pad cannot serve. Its 8.67 ns (9.11 ns with the late derate) exceeds the
6.275 ns that the candidate budget leaves in the 12.475 ns period. Every output therefore
uses the 16 mA pad. That pad states a largest load of 2.1 pF at the slow corner, but its
tables reach 15 pF and time the 10 pF load within their range. The sign-off
configuration lists its pad pins with that reason.

7.2 Setup budgets
-----------------

The budgets at the slow corner are derived below. The core's share is the period less
the external delay, the 0.19 ns setup uncertainty and the pad delay with its 5% late
derate (0.774 ns for an input pad, 4.523 ns for an output pad).

.. table:: Setup budgets at the slow corner (ns)

   ==================================================  =============  ======  ========  ======  ============================
   Ports                                               Clock          Period  External  Core's  Added by the clock's
                                                                                        share   own pad, early
   ==================================================  =============  ======  ========  ======  ============================
   ``dbus_d``, ``dbus_l1a``, ``dbus_bcr``, ``tbus_d``  own bus clock  12.475  5.6       5.911   0.123 and the bus clock tree
   ``cand_d``                                          ``clk_out``    12.475  6.2       1.562   4.093
   ``ro_d``, ``ro_busy``, ``seu_flag``                 ``clk_out``    12.475  5.0       2.762   4.093
   ``spi_cs_n``, ``spi_mosi``                          ``spi_sclk``   100     45        54.04   0.123 and the SCLK tree
   ``spi_miso``                                        ``spi_sclk``   100     45        50.29   none
   ``dbus_d[7:0]``, scan in                            ``clk_core``   50      10        39.04   0.123 and the core tree
   ``cand_d[7:0]``, scan out                           ``clk_core``   50      10        35.29   none
   ==================================================  =============  ======  ========  ======  ============================

For an input, the core's share covers the wire and cells from ``p2c`` to the register and
its setup, and the capture clock's pad and tree add to it. For an output it covers the
launch clock's insertion delay, the clock-to-output delay and the wire to ``c2p``. The
outputs timed to ``clk_out`` gain the forwarded clock's own pad delay (4.308 ns, 4.093 ns
early), so the candidates have 5.65 ns and the readout and status outputs 6.85 ns. The
specification's limits take 45% of the SCLK period as the external delay in each SPI
direction. ``spi_miso`` and the scan outputs lose their launch clock's pad and tree from
the share shown. The doublet and triplet pins farthest from their capture units lie about
2 mm away (section 11.4), well within 5.9 ns.

7.3 Hold at the ports
---------------------

Because the interface lets the bus data change right after a bus clock edge (interface
section 2.1), the hold check takes an input delay of 0. The data and clock pads cancel to
within 13 ps with the derates. The data path from ``p2c`` to each bus-side register must
therefore be slower than the bus clock's multiplexer and tree by the register's hold time
plus 50 ps. Hold repair adds that delay on the pins near the capture units, and the far
pins have it from their wire. The SPI and scan inputs are held to the same rule.

Outputs take an output delay of 0 for hold. The 16 mA pad falls faster than it rises, so
a falling data bit reaches the pin 0.68 ns before the ``clk_out`` rise through its own pad
at the slow corner (4.050 x 0.95 against 4.308 x 1.05), and 0.54 ns before it at the fast
corner. With the 50 ps hold uncertainty, the launch clock's insertion delay, the
clock-to-output delay and the data wire, less the ``clk_out`` wire, must reach 0.73 ns at
slow and 0.59 ns at fast, and hold buffers make up any shortfall.

8. SRAM timing
==============

The access time from ``A_CLK`` to ``A_DOUT`` is below for a 0.2 ns clock edge. All SRAM
figures in this section are estimates, because they rest on the PDK's macro timing
models, and the fast figures rest on its -55 C view, because the PDK has no SRAM view at
the -40 C of the fast corner.

.. table:: SRAM access time (ns, estimate)

   =========  =============  ==============  ================  ===========
   Macro      Slow, 0.01 pF  Slow, 0.034 pF  Typical, 0.01 pF  Fast, -55 C
   =========  =============  ==============  ================  ===========
   1024 x 64  7.37           7.42            4.41              2.73
   1024 x 32  7.34           7.39            4.40              2.72
   512 x 64   6.50           6.55            3.89              2.41
   512 x 32   6.46           6.52            3.87              2.39
   =========  =============  ==============  ================  ===========

Every access time at the slow corner exceeds the 6.2375 ns core period, so no SRAM can run
on ``clk_core``, and all six run on ``clk_rd``. The constraints at the SRAM inputs are
below, for the 64-bit macros.

.. table:: SRAM setup and hold (ns, estimate)

   ==========  ==========  =========  =================  ================
   Pin         Slow setup  Slow hold  Fast setup, -55 C  Fast hold, -55 C
   ==========  ==========  =========  =================  ================
   ``A_ADDR``  -0.59       0.85       -0.18              0.34
   ``A_DIN``   -0.70       0.93       -0.15              0.29
   ``A_MEN``   0.45        0.38       0.20               0.17
   ``A_WEN``   0.43        0.37       0.20               0.17
   ``A_REN``   0.13        0.40       0.08               0.19
   ==========  ==========  =========  =================  ================

In the cycles of section 5.3, the latency buffer's read data reach the derandomizer's
``A_DIN`` at the next ``clk_rd`` edge, which leaves 12.475 - 7.42 - 0.19 = 4.87 ns for the
wire across the channel against a negative setup. The derandomizer's read data have
12.475 - 6.55 - 0.19 = 5.74 ns to the read latches beside it. Address, data and control
come from ``clk_rd`` registers with nearly the whole period. Hold into the SRAMs (up to
0.93 ns on ``A_DIN`` at slow) is repaired at the fast and slow corners, one corner a
session, with 50 ps of margin after the tree and 20 ps on the routed layout, and the
fast-corner hold slack at the SRAM pins is recorded as an estimate. ``A_CLK`` needs a pulse width of
0.4 ns against a high phase of 6.24 ns.

9. Power and IR drop
====================

9.1 Power estimate
------------------

The rough power figure below sizes the supply pads and the grid. It is taken at the
typical corner (1.2 V, 25 C), and every line is an estimate. The SRAM energies come from
the PDK's typical macro view, and the register energy from the typical Liberty of the scan
flop.

.. table:: Core power at the typical corner (estimate)

   ====================  ================================================================  ==========
   Part                  Basis                                                             Power (mW)
   ====================  ================================================================  ==========
   Latency-buffer SRAMs  one read and one write per crossing in each of three macros,      20.5
                         512.7 pJ per crossing at 40.08 MHz
   Derandomizer SRAMs    one word written and read per stored crossing, at most 151,500    0.2
                         events per second on the serial line (15.1 in a burst of one
                         word per crossing)
   Register clocks       1,950 registers at 160.32 MHz and 2,080 at 80.16 MHz, 0.035 pJ    26.4
                         per cycle at the flop and 0.02 pJ in the tree
   Logic                 about 27,000 cells, half of them switching once per crossing      4.3
                         at 8 fJ
   Leakage               PDK typical values                                                below 0.1
   Total                 43 mA at 1.2 V                                                    about 51
   ====================  ================================================================  ==========

The supply pads and the grid are sized for 100 mA per core rail, about twice the
estimate, which also covers the 21% rise of dynamic power at 1.32 V and the derandomizer's
bursts. The I/O supply carries the switching of the 10 pF board loads at 3.3 V: 2.6 mA for
``clk_out``, up to 10.6 mA for ``cand_d`` when every bit changes in every beat, and up to
1.3 mA for ``ro_d``. That is at most 15 mA, or 5 mA on each of the three IOVDD pads. The
power of the final netlist on the testbench's sustained workload is given in section 13.

9.2 Supply pads
---------------

The core has three VDD and three VSS pads, and the I/O ring three IOVDD and three IOVSS
pads, at the slots of section 11.3. The PDK gives no DC electromigration limit for its
supply pad cells. The technology LEF gives average DC current densities per layer
(15 mA/um on TopMetal1, 16 mA/um on TopMetal2, 2 mA/um on Metal2 to Metal5). By these,
the pad ring's own supply rail (18 um of TopMetal1 and 15 um of TopMetal2) carries about
510 mA, and one branch of the core ring (5 um on each of TopMetal1 and TopMetal2) carries
155 mA. Each core supply pad is held to 155 mA, the smaller of the two, which is an
estimate until the PDK states a limit. The grid model of section 9.3 puts at most 40 mA
on a VDD pad and 39 mA on a VSS pad at 100 mA, about a quarter of that limit. The pad
currents from the sign-off IR analysis are given in section 13.

9.3 Static IR drop
------------------

The specification's limit is 3% of 1.2 V, or 36 mV, on each rail, with the supply pads as
the only sources. The chip is one level and takes the whole 36 mV. The estimate
below models the core ring, the mesh of 2.2 um stripes at 75.6 um on TopMetal1 and
TopMetal2, and 100 mA drawn evenly over the core, with the pads at their slots.

.. table:: Static IR drop (mV, estimate)

   ============================================  =========  =========
   Path                                          VDD        VSS
   ============================================  =========  =========
   Core ring from the pads to the worst point    16.9       9.8
   Mesh to the worst point                       0.1        0.8
   Metal1 rails and their via stacks             below 1    below 1
   SRAM straps on Metal5                         below 0.2  below 0.2
   Total at 100 mA                               about 18   about 12
   Total at the 43 mA estimate                   about 8    about 5
   ============================================  =========  =========

The ring dominates. The VDD drop peaks on the north-east part of the ring, which is
farthest from the three VDD pads (west slot 10, east slot 3, south slot 3). Moving the
east VDD pad to slot 17 would bring the VDD total to about 13 mV at 100 mA, but the
margin does not need it. The Metal1 figure allows three times the mean current density
in the rows of the matrix. The static drop from the sign-off IR analysis is given in
section 13.

9.4 Where the power of release 1.2 goes
---------------------------------------

Release 1.2 draws 61.11 mW on the testbench's sustained workload at the typical corner
(sign-off run M2, whose layout runs F8 and V3 rebuilt). ``make power-breakdown`` splits that run's power of every cell into
the groups below. The clock network is traced from the clock pads through buffers,
inverters, delay cells and clock multiplexers to the register and SRAM clock pins. A
register's clock-pin power is what a second power calculation on the same activity, with
every net off the clock network held still, leaves in the flop.

.. table:: Power of release 1.2 by group, run M2

   ===================  ==========  =====
   Group                Power (mW)  Share
   ===================  ==========  =====
   Clock network        8.25        13.5%
   Register clock pins  20.54       33.6%
   Register data        0.61        1.0%
   Logic                2.14        3.5%
   SRAMs                16.27       26.6%
   Pads                 13.31       21.8%
   Total                61.11
   ===================  ==========  =====

The ``clk_out`` pad alone draws 9.91 mW into its 10 pF board load, and the latency
buffer's three SRAMs 16.20 mW. The leaves of the clock trees draw 4.60 mW and the levels
above them 3.65 mW. By unit the same power divides as below, a unit's clock network
being its share of the leaves that clock it.

.. table:: Power of release 1.2 by unit (mW), run M2

   =======================  =======  =========  =========  =====  =====  =====
   Unit                     Clock    Register   Register   Logic  SRAMs  Total
                            network  clock pin  data
   =======================  =======  =========  =========  =====  =====  =====
   ``u_lbuf``               0.78     3.59       0.19       0.13   16.20  20.89
   pads                                                                   13.31
   ``u_derand``             1.25     4.35       0.01       0.01   0.06   5.67
   tree above the leaves    3.64                                          3.64
   ``u_align``              0.47     2.61       0.06       0.05          3.19
   ``u_regs``               0.49     2.66       0.01                      3.16
   cells outside the units  0.10     0.62                  1.64           2.35
   ``u_matrix``             0.49     1.71       0.04       0.10          2.33
   ``u_select``             0.27     1.16       0.06       0.03          1.52
   ``u_dcap``               0.22     1.20       0.05       0.02          1.49
   ``u_tcap``               0.21     1.17       0.04       0.02          1.44
   other units              0.33     1.48       0.15       0.12          2.08
   =======================  =======  =========  =========  =====  =====  =====

The cells outside the units are repair and hold buffers and the 72 spare flops, whose
clock pins draw 0.62 mW. ``make bank-activity`` runs the workload on the RTL and counts,
for each register bank, the share of its clock's edges at which any bit of an entry
changes. The banks that gating reaches are listed below with their load fraction and with
the clock-pin and leaf power that a gate would take off, the enable's share of cycles
(section 4.5) left on.

.. table:: Register banks that load rarely, workload run on the RTL of release 1.2

   ==============================================  =====  ========  =============  ===========
   Banks                                           Bits   Clock     Load fraction  Saving (mW)
   ==============================================  =====  ========  =============  ===========
   derandomizer event queue                        1,088  clk_rd    0.00005        4.61
   register file, configuration                    283    clk_core  0              2.32
   register file, TMR copies, request, read data   85     clk_core  0              0.69
   latency buffer, stage slots                     274    clk_core  0.03 to 0.09   1.90
   alignment history                               288    clk_core  0.22           1.73
   matrix window and result                        252    clk_core  0.06           1.64
   capture entries of both buses                   400    bus       0.07           1.40
   selection order, rank and candidates            170    clk_core  0.05           1.06
   latency buffer, hand-over word                  162    clk_core  0.13 to 0.16   0.95
   derandomizer read latches                       160    clk_rd    0.01           0.67
   capture read words                              98     clk_core  0.13           0.59
   alignment and decluster outputs, majorities     220    clk_core  0.13           1.33
   Total                                           3,480                           18.9
   ==============================================  =====  ========  =============  ===========

The latency buffer's SRAMs are enabled at 99.7% of their clock edges, one read and one
write per crossing, and the derandomizer's at 2.9%. A read takes 92 pJ and a write 111
pJ from the 1024x64 macro at the typical corner.

9.5 Power measures of release 2.0
---------------------------------

Release 2.0 takes the measures below. The savings are estimated from the tables of
section 9.4 before the layout, and the results of the release are given in its record.

.. table:: Power measures and their estimated savings

   ====================================================  ================  ===========
   Measure                                               Section           Saving (mW)
   ====================================================  ================  ===========
   30 clock gates on the banks of section 9.4            4.5               18.9
   less the gates' own clock pins, 880 copies            2.4               about 3
   latency buffer reads only around an L1A               5.3               about 7
   spare flop clocks tied                                14.4              0.7
   tree leaves behind a gate switch only when it opens   2.4               in the gates
   Total                                                                   about 24
   ====================================================  ================  ===========

Each SRAM is enabled only in the cycles that read or write it, as before. The latency
buffer wrote and read each crossing's word, but the derandomizer keeps a word only for an
L1A in the crossing of the read or one of the two before it. From release 2.0 on the
buffer reads its macros only then, which in the workload is about 2% of the crossings, and
writes every crossing as before. The power goal of the release is 54.0 mW in total, which
takes 15% of release 1.2's core power (47.8 mW) off its 61.1 mW, with the pads' 13.3 mW
unchanged.

10. Metal5 over the SRAMs
=========================

The SRAMs block Metal1 to Metal4, and Metal5 is horizontal (0.20 um wide on a 0.42 um
pitch), so a signal crosses an SRAM only east-west on Metal5, which it shares with the
SRAM's supply straps. The SRAMs' supply pins run upright on Metal4 (``VSS!`` and
``VDDARRAY!`` over the full height, ``VDD!`` only in the 38.8 um band along the pin edge).
Metal5 straps 2.4 um wide cross them, VDD and VSS alternating every 10 um, so that each
net has a strap every 20 um and at least one VDD strap always falls in the ``VDD!`` band.
A strap keeps signal centres 1.54 um away (half its width, the 0.24 um spacing of a wide
wire and half a signal wire), and takes 7.3 tracks. The tracks are counted below.

.. table:: Metal5 tracks over each SRAM

   ====================  ===========  ======  ======  ===================  ===========  ================
   Macro                 Height (um)  Tracks  Straps  Tracks under straps  Free tracks  Crossing signals
   ====================  ===========  ======  ======  ===================  ===========  ================
   1024 x 64, 1024 x 32  336.46       801     34      249                  552          3
   512 x 64, 512 x 32    191.34       455     20      147                  308          2
   ====================  ===========  ======  ======  ===================  ===========  ================

About 69% of the tracks stay free, against the rule that the straps leave at least half
of them to the crossing buses, and no SRAM has more than three crossing signals (section
11.3). Each strap carries about 0.4 mA of a 1024 x 64 macro's 7 mA, against 4.8 mA by the
LEF's current density. The straps cover 24% of Metal5 over an SRAM, within the layer's
60% density limit, and fill makes up its 35% minimum.

11. Floorplan
=============

The floorplan follows the data flow. Each hit bus feeds its own slice of SRAMs where it
enters, the matrix sits at the core centre where the doublet path from the south and the
triplet path from the north meet, and the candidates and the readout leave from the
north. Coordinates are in um from the core's south-west corner, which lies 337.5 um
inside the die's.

11.1 Regions
------------

The core is divided into the regions below.

.. table:: Core regions

   ============  ==============================  ==========================================================
   Region        Bounds (um)                     Contents
   ============  ==============================  ==========================================================
   Slice D       x 0 to 784, y 49 to 698         doublet SRAMs, channel at y 386 to 507
   Slice T       x 861 to 1,645, y 949 to 1,595  triplet SRAMs, channel at y 1,140 to 1,259
   Slice C       x 1,228 to 1,645, y 49 to 698   candidate and BCID SRAMs, channel at y 386 to 507
   South strips  y 0 to 49, under D and C        pad wires only, no cells
   North strip   y 1,595 to 1,645, above T       pad wires only, no cells
   Centre band   y 718 to 929, full width        matrix region at the centre, alignment, declustering,
                                                 majorities, selection
   South middle  x 804 to 1,208, y 0 to 718      doublet capture at slice D's channel, clocks and resets,
                                                 register file, SPI slave
   North-west    x 0 to 841, y 929 to 1,645      triplet capture at slice T's channel, candidate output and
                                                 formatter under the north pads
   ============  ==============================  ==========================================================

The matrix region is centred on the core and sized for 50% density, so that the crossbar's
fanout has room to route. The north-west quarter holds no SRAM, and the south middle
between slices D and C holds none either.

11.2 SRAM placement
-------------------

The SRAMs are placed as below, by instance name, against the west or east core edge in
their bus's corner.

.. table:: SRAM placement

   ==================================  ===================  ===========  ==========
   Instance                            Origin (um)          Orientation  Pins face
   ==================================  ===================  ===========  ==========
   ``u_core/u_lbuf/u_ram_d/u_mem``     (0, 49.14)           MX           up
   ``u_core/u_derand/u_ram_d/u_mem``   (0, 506.52)          R0           down
   ``u_core/u_lbuf/u_ram_t/u_mem``     (860.52, 1,258.74)   R0           down
   ``u_core/u_derand/u_ram_t/u_mem``   (860.52, 948.78)     MX           up
   ``u_core/u_lbuf/u_ram_c/u_mem``     (1,228.36, 49.14)    MX           up
   ``u_core/u_derand/u_ram_c/u_mem``   (1,228.36, 506.52)   R0           down
   ==================================  ===================  ===========  ==========

The SRAMs are not rotated, because their signal pins lie on Metal2 along one long edge.
In each slice the latency-buffer SRAM stands next to the edge strip and the derandomizer
SRAM inward, with both pin edges facing the channel between them. The channel is 120 um
(80 um of rows between the 20 um halos), opens toward the core centre, and holds the write
registers, the read latches and byte selects, and the tie cells of the unused SRAM pins.
Vertical positions snap to the 3.78 um row grid. Every position is taken from the core
edges, and the slices keep their corners if the core grows.

11.3 Pads, strips and pins
--------------------------

Each edge holds 21 pads, 18 signal and 3 supply. Pad slots are counted from the west end
of the north and south edges and from the south end of the west and east edges, and slot
i's pin lies 80 i + 22.5 um along the core edge. The supply pads are in the slots below.

.. table:: Supply pad slots

   =====  =====  =====  =====  =====
   Edge   VDD    VSS    IOVDD  IOVSS
   =====  =====  =====  =====  =====
   West   10     3      17
   North         3      10     17
   East   3      10            17
   South  3             10     17
   =====  =====  =====  =====  =====

The west edge carries ``dbus_d[23:9]``, ``dbus_clk``, ``dbus_bcr`` and ``dbus_l1a``, and
the west end of the south edge ``dbus_d[8:0]``. The east edge carries ``tbus_d[23:7]`` and
``tbus_clk``, and the east end of the north edge ``tbus_d[6:0]``. The rest of the north
edge holds the candidates, ``clk_out``, ``ro_d`` and ``ro_busy``, and the rest of the
south edge ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, the SPI pins and
``seu_flag``.

A pin that faces an SRAM crosses it on Metal5. With this order no SRAM has more than
three crossing signals (``dbus_d[12:10]`` over the doublet latency-buffer SRAM, for
example), and ``dbus_clk`` and ``tbus_clk`` face their slices' channels and enter them
directly. The strips, 49 um deep and free of cells, carry the pins of the pads under or
over a slice to the slice's end. They are nine doublet bits under slice D, five SPI and
status pins under slice C, and seven triplet bits and two candidate bits over slice T, on
fewer than 10 of the 117 tracks of each horizontal layer.

11.4 Long buses
---------------

The long buses and their planned pipeline stations are below. Each length is a Manhattan
estimate from this floorplan. The routed length, layers, stations, repeaters and worst
extracted slack of each bus are given in the bus plan table of section 13.

.. table:: Long buses

   ===================  ============  ============  ================================================  =============  ========
   Bus                  Bits          Clock         From and to                                       Length (mm)    Stations
   ===================  ============  ============  ================================================  =============  ========
   Doublet pins         27            ``dbus_clk``  west and south pads to the doublet capture        up to 2.0      none
   Triplet pins         25            ``tbus_clk``  east and north pads to the triplet capture        up to 2.0      none
   Read registers (s0)  2 x 50        ``clk_core``  capture units to the centre band                  about 0.5      none
   Slice write words    64, 64, 32    ``clk_rd``    centre to the channels of D, T and C              0.5, 0.5, 0.8  none
   Candidates           17            ``clk_core``  selection to ``cm_cand_tx`` under the north pads  about 1.0      one (s8)
   Derandomizer bytes   3 x about 12  ``clk_rd``    channels of D, T and C to the formatter           1.5, 0.9, 2.0  none
   Configuration        about 300     ``clk_core``  register file to the trigger units                about 0.6      none
   ===================  ============  ============  ================================================  =============  ========

The first placement must show that this floorplan routes, with no global-route overflow at
the matrix, at the channel mouths or on Metal5 over the SRAMs. Where it does not, the
slices are rearranged from that evidence.

12. Test
========

Eight scan chains of equal length cover every register and shift at 20 MHz on
``clk_core``. With the 4,100 registers of section 4.1, each chain holds about 510 flops
(estimate), and one load takes about 26 us. The scan inputs are ``dbus_d[7:0]`` and the
scan outputs ``cand_d[7:0]``, selected by ``test_mode``, because the 72 signals fill the
72 signal pads and scan has no pads of its own.

Flops are swapped for scan flops after the floorplan and stitched by location after the
first global placement, so each chain runs from its scan input on the south edge to its
scan output on the north edge. No chain ends on a synchronizer's first stage, and the
SRAMs are not in the chains. ``scan_en`` reaches every scan flop through its own buffer
tree. The triplicated registers keep all three copies through synthesis, and a count of
the netlist proves it. A project simulation flushes every chain.

In ``shift`` the tester budgets leave 39.0 ns on the scan inputs and 35.3 ns on the scan
outputs (section 7.2). Because ``scan_en`` is free there, the capture paths between the
former clock domains are timed at 50 ns and their hold is repaired, since those domains
reach ``clk_core`` through different multiplexers and trees. The error-injection aliases
(interface section 5.4) let the testbench show parity and TMR detection at the ports.

13. Figures from synthesis and layout
=====================================

The figures below come only from runs, and each is entered with the run that gave it. Run
F7 is the last whole sign-off run on the routed and filled layout of release 1.1, with its
spare cells, a rebuild from a clean checkout of commit ``1d5d4a4``, recorded in the run
table. The RTL
was frozen at commit ``6006ec4``, after the first synthesis, and the die was fixed at
2,322 um from the placed scan netlist by ``make die-size``.

.. table:: Figures from runs

   ===================================================  ====================  ========  ================================================
   Figure                                               Run                   Section   Value
   ===================================================  ====================  ========  ================================================
   Cell count and cell area                             first synthesis       4.4, 6    21,795 cells, 357,000 um2 of standard cells
   ``MATRIX_WINDOW`` chosen, 5 to 7                     first synthesis       4.1       7
   Register count and cell area of the scan netlist     scan insertion        6, 12     4,076 scan flops, 443,849 um2 placed
   Die side at RTL freeze                               from the row above    6         2,322 um by the ring, 2,307 um by area
   Utilization and global-route overflow                first placement       10, 11    52.6%, no overflow
   Chain lengths                                        scan stitching        12        four of 510 and four of 509 flops
   Bus plan table                                       routed database       11.4      in "Bushbuck-CM bus plan"
   Worst setup and hold slack                           sign-off timing       7         setup +0.670 ns, hold +0.016 ns, run F7
   Hold slack at the SRAM pins, fast corner (estimate)  sign-off timing       8         +0.022 ns in run F7 (estimate)
   Power on the sustained workload                      sign-off power        9.1       61.1 mW with the pads, run F7
   Static IR drop of each rail, supply pad currents     sign-off IR analysis  9.2, 9.3  0.82% worst, at most 18.6 mA a pad, F7
   Placed cells and their area, as sign-off counts      sign-off              6         28,501 cells, 480,041 um2, run F7
   Latency and its spread, RTL and final netlist        testbench             4.3       15 and 0 cycles on both, run F7
   Spare clusters and cells, reach                      spare check           14        36 and 540, 177 um worst, run F7
   Release 2.0: cells synthesized, placed cell area     sign-off              4.5, 6    19,225 cells, 498,526 um2, run F9
   Release 2.0: clock gates and their copies            layout                2.4, 4.5  30 gates and 848 copies, run F9
   Release 2.0: worst setup and hold slack              sign-off timing       7         setup +1.133 ns, hold +0.017 ns, run F9
   Release 2.0: power on the sustained workload         sign-off power        9.5       34.26 mW with the pads, run F9
   Release 2.0: static IR drop, supply pad currents     sign-off IR analysis  9.2, 9.3  0.36% worst, at most 8.3 mA a pad, run F9
   Release 2.0: core and readout mean clock arrival     clock report          2.4       2.305 and 2.361 ns slow, 1.019 and 0.991 fast, F9
   Release 2.0: hold and ECO cells                      hold census           2.4       668, run F9
   Release 2.0: spare clusters and cells, reach         spare check           14        37 and 592, 179 um worst, run F9
   Base layer set 2: cells synthesized, placed area     sign-off              4.4, 6    19,216 cells, 497,238 um2, run B2
   Base layer set 2: worst setup and hold slack         sign-off timing       7         setup +0.970 ns, hold +0.016 ns, run B2
   Base layer set 2: power on the sustained workload    sign-off power        9.5       34.20 mW with the pads, run B2
   Base layer set 2: core and readout mean arrival      clock report          2.4, 15   2.301 and 2.414 ns slow, 1.016 and 1.022 fast, B2
   Base layer set 2: hold and ECO cells                 hold census           2.4, 15   578, run B2
   Base layer set 2: spare clusters and cells, reach    spare check           14, 15    36 and 576, 174 um worst, run B2
   Base layer set 2: latency by bus phase               testbench             4.3       15 to 16 on the RTL and final netlist, run B2
   Readout repair: cells synthesized, placed area       sign-off              4.4, 6    19,383 cells, 499,294 um2, run D3
   Readout repair: worst setup and hold slack           sign-off timing       7         setup +0.997 ns, hold +0.019 ns, run D3
   Readout repair: power on the sustained workload      sign-off power        9.5       34.24 mW with the pads, run D3
   Readout repair: core and readout mean arrival        clock report          2.4, 15   2.422 and 2.466 ns slow, 1.068 and 1.042 fast, D3
   Readout repair: hold and ECO cells                   hold census           2.4, 15   658, run D3
   Readout repair: spare clusters and cells, reach      spare check           14, 15    36 and 576, 172 um worst, run D3
   Readout repair: beat 0 to the latency buffer write   testbench, RTL        5.3       20.2 to 22.0 core cycles, 23.7 with READ_DELAY
   Core clock balance: worst setup and hold slack       sign-off timing       7         setup +1.237 ns, hold +0.020 ns, run K4
   Core clock balance: power on the sustained workload  sign-off power        9.5       34.22 mW with the pads, run K4
   Core clock balance: placed cell area                 sign-off              6         498,530 um2, run K4
   Core clock balance: core and readout mean arrival    clock report          2.4, 15   2.165 and 2.211 ns slow, 0.962 and 0.931 fast, K4
   Core clock balance: hold and ECO cells               hold census           2.4, 15   648, run K4
   Core clock balance: spare clusters and cells, reach  spare check           14, 15    36 and 576, 172 um worst, run K4
   ===================================================  ====================  ========  ================================================

The overflow is read at the matrix, at the channel mouths and on Metal5 over the SRAMs.
The bus plan table gives each long bus's routed length, layers, stations, repeaters and
worst extracted slack.

14. Spare cells
===============

The base layers of release 1.1 carry clusters of spare cells, so that a change of function
found after release can be made in the metal and via layers alone. The contents of a
cluster follow from the changes this chip is likely to meet, and their number and places
from the distance that an ECO wire may run.

14.1 Likely changes
-------------------

The changes below are those expected after release, by unit, with the gates that each
takes.

.. table:: Likely changes and the gates they take

   ====================================  ===============================================  ===============================================
   Unit                                  Change                                           Gates
   ====================================  ===============================================  ===============================================
   ``cm_matrix``, ``cm_select``          a changed term of a row or of the candidate      a NAND2 or NOR2 and an inverter for a term, an
                                         compare                                          AND-OR-invert for a term with an enable, an
                                                                                          XOR2 for a compare bit
   ``cm_regs``, ``cm_spi``               a changed reset value of a register bit          two inverters, one ahead of the flop and one
                                                                                          after it, so that it holds the complement
   ``cm_regs``                           a new register bit                               a reset flop, a MUX2 for its write enable, and
                                                                                          a NAND2 or AND-OR-invert into the read mux
   ``cm_formatter``                      a changed field term or BUSY threshold term      NAND2, NOR2, MUX2 and an inverter
   ``cm_formatter``                      a changed CRC-8 tap                              an XOR2
   ``cm_capture``                        a changed mask or alignment term                 a MUX2, a NAND2 or NOR2
   any                                   a new wire over several hundred um               a buffer
   ====================================  ===============================================  ===============================================

A single change takes at most two flops, one MUX2, one XOR2 and four two-input gates, which
sets the contents of one cluster.

14.2 Cluster contents
---------------------

Each cluster holds the cells below, 16 cells and 225 um2 in all.

.. table:: Cells of one cluster

   ==================  =====  ==========  ==============================================
   Cell                Count  Name        Use
   ==================  =====  ==========  ==============================================
   ``sg13g2_dfrbp_1``  2      ``dff``     new register bit, with asynchronous reset
   ``sg13g2_mux2_1``   1      ``mux``     write enable or select
   ``sg13g2_xor2_1``   1      ``xor``     CRC tap or compare bit
   ``sg13g2_nand2_1``  2      ``nand``    term
   ``sg13g2_nor2_1``   2      ``nor``     term
   ``sg13g2_inv_1``    2      ``inv``     polarity, reset value
   ``sg13g2_a21oi_1``  1      ``aoi``     term with an enable, read mux input
   ``sg13g2_buf_2``    1      ``buf``     long wire
   ``sg13g2_tielo``    4      ``tie``     holds the inputs and flop clocks low, eight at most each
   ==================  =====  ==========  ==============================================

A spare is named ``spare_<region>_<nn>_<name><k>`` (``spare_slice_d_03_nand1``, for
example), and its tie nets ``spare_<region>_<nn>_lo<k>``. The kit's fanout limit of 8 also
holds on a tie, so the 25 inputs of a cluster, the two flop clocks among them, share
four tie cells. Release 1.1 and 1.2 clusters held three, with the flop clocks on the core
clock (section 14.4).

14.3 Number and places
----------------------

Every standard cell of the final layout must have a spare of every type within 200 um in
a straight line, which an ECO wire covers on Metal2 and Metal3 in about 280 um of route at
most. Each region of section 11 where logic stands must also hold a cluster of its own:

- the matrix region;
- the cells within 200 um of the candidate and readout pads on the north edge;
- the readout and SPI logic (``u_fmt``, ``u_spi``, ``u_regs``);
- the logic within 200 um of each SRAM slice (D, T and C);
- the trigger path between them.

The clusters are placed after global placement. Their places cover, at 180 um, every
standard cell, every free row site and the core edge beside every signal pad, because the
tree and repair later put buffers where global placement left the rows empty. The
remaining 20 um are left for legalization. The cover is found on 20 um bins, by
farthest-point seeding with each centre moved to the middle of the points nearest to it,
and a centre whose points the others still cover is dropped. A region that the cover leaves without a cluster of its own gets one at its
centre. Each cluster is packed into rows of 20 um, so that legalization moves it little.

The cover gave 36 clusters, 540 spare cells or 2.0% of the placed cells, in the regions
below. On the final layout of run F7 the spare check found every standard cell within
177 um of a spare of every type.

.. table:: Spare clusters by region, run F7

   ==========  ==========  ========  ===========  ============================
   Region      Cells       Clusters  Spare cells  Worst distance (um), all types
   ==========  ==========  ========  ===========  ============================
   Matrix      3,702       3         45           153
   Pads        106         4         60           166
   Readout     3,647       1         15           177
   Slice C     3,497       7         105          166
   Slice D     5,298       9         135          166
   Slice T     4,499       7         105          161
   Trigger     7,176       5         75           173
   ==========  ==========  ========  ===========  ============================

By type the chip holds 72 reset flops, 72 each of NAND2, NOR2 and inverters, 36 each of
MUX2, XOR2, AND-OR-invert and buffers, and 108 tie cells. On release 2.0's placement the
same cover gave 37 clusters of 16 cells, 592 spares, and the spare check on its final
layout (run F9) found every standard cell within 179 um of a spare of every type. The 95th percentile of the
distance lies between 139 and 144 um for the nine types.

14.4 Holding and using the spares
---------------------------------

Every input of a spare cell is tied low, the clock pin of a spare flop included, and every
output is left open. A spare flop is held at 0 by its reset and is no sink of any clock
tree, so the tree builder never reaches it. The spare cells, the ties and the tie nets are
marked dont_touch, so that repair neither removes nor sizes them. The spares are added
after the scan chains are stitched and stay out of them. In release 1.1 the 72 spare flops
were sinks of the ``clk_core`` tree, which then needed 369 leaf buffers and a seventh
level. With their clocks tied (run S6 in Release 1.1 runs, section 3) it needed 310 leaf
buffers, and the layout carried 636 hold and ECO cells against 1,127.

A metal-only ECO on the final database clears dont_touch on the spares and tie nets that
it uses, moves the inputs of the chosen spares from their tie nets to the functional nets,
and connects their outputs. A spare flop has its clock pin moved to a leaf net of its
domain's tree with fewer than eight sinks, in the core domain too, and its hold is
repaired on the routed layout with the spare buffers of the nearest clusters. Its
``RESET_B`` moves from the tie to the reset net of its domain (``rst_regs_n`` or
``rst_trig_n`` for the register file or trigger path). The router then reroutes the
touched nets, and the project's checks and the sign-off run again on the result, with a
scan chain that does not include the new flop.

14.5 Metal revision of release 1.2
----------------------------------

Release 1.2 added the ``BUSY_SEEN`` event flag and the revision in ``CHIP_ID`` (interface,
sections 4.3 and 5.2) in the metal and via layers of release 1.1. Release 2.0 is a new set
of base layers with the function of release 1.2 built into its RTL, so every spare is free
again. This section and the next keep the record of that metal revision. The resynthesized RTL
gives each change as a few gates on nets that the base netlist already holds:

- ``BUSY_SEEN`` is a readout register whose next state is ``ro_busy | (BUSY_SEEN & ~START)``.
  The base decodes the formatter's ``START`` state on ``u_core/u_fmt/_0072_`` and its
  complement on ``u_core/u_fmt/_0073_``. The register behind ``ro_busy`` resets to 1, so
  its flop holds the complement, and ``_010_`` is ``~ro_busy``. H0 bit 4 is
  loaded only in ``START``, where the old next state of ``shift[4]`` (``u_core/u_fmt/_1032_``)
  is 0, so the new one is that net OR ``START & BUSY_SEEN``.
- ``CHIP_ID`` moves from 0xCB01 to 0xCB02. ``u_core/u_regs/_1050_`` is low when the
  register index is 0, and ``u_core/u_regs/_1062_`` is the complement of ``read_go``, so
  their NOR is high when ``CHIP_ID`` is read. ``rdata[0]`` takes the complement of its old
  next state (``_1071_``) NOR that net, and ``rdata[1]`` the complement of its old next
  state (``_1102_``) NAND its inverse.

Each change takes the cluster nearest to the logic that it joins: ``slice_c_03``, 52 um
from ``shift[4]``, for the flag, and ``trigger_00``, 162 um from ``rdata[0]``, for the
identifier. The table below is read by the ECO stage (``flow/eco_patch.tcl``, through
``scripts/eco_patch.py``). Inputs and outputs give pin and net, and the loads are the pins
of existing cells that move from their old net to the spare's output. Reach is the largest
distance from the spare to another pin of its nets, measured by the spare check on the
patched layout.

.. table:: Patch of release 1.2

   ======================  ==========  =======================  ========================  ==================  ====================================  ==========
   Spare                   Cluster     Function                 Inputs                    Output              Loads                                 Reach (um)
   ======================  ==========  =======================  ========================  ==================  ====================================  ==========
   spare_slice_c_03_dff0   slice_c_03  ``BUSY_SEEN`` register   D=eco_busy_seen_d         Q=eco_busy_seen                                           57
                                                                CLK=clknet_leaf_59__013_
                                                                RESET_B=net4021
   spare_slice_c_03_nand0  slice_c_03  flag held outside START  A=eco_busy_seen           Y=eco_busy_hold_n                                         151
                                                                B=u_core/u_fmt/_0073_
   spare_slice_c_03_nand1  slice_c_03  flag next state          A=eco_busy_hold_n         Y=eco_busy_seen_d                                         593
                                                                B=_010_
   spare_slice_c_03_aoi0   slice_c_03  H0 bit 4, inverted       A1=u_core/u_fmt/_0072_    Y=eco_h0_flag_n                                           146
                                                                A2=eco_busy_seen
                                                                B1=u_core/u_fmt/_1032_
   spare_slice_c_03_inv1   slice_c_03  H0 bit 4                 A=eco_h0_flag_n           Y=eco_h0_flag       u_core/u_fmt/shift[4]$_DFFE_PP0P_/D   45
   spare_trigger_00_nor0   trigger_00  ``CHIP_ID`` read         A=u_core/u_regs/_1050_    Y=eco_chip_id_read                                        181
                                                                B=u_core/u_regs/_1062_
   spare_trigger_00_nor1   trigger_00  ``rdata[0]`` next state  A=u_core/u_regs/_1071_    Y=eco_rdata0_d      u_core/u_regs/rdata[0]$_DFFE_PP0P_/D  171
                                                                B=eco_chip_id_read
   spare_trigger_00_inv0   trigger_00  ``CHIP_ID`` read, low    A=eco_chip_id_read        Y=eco_chip_id_idle                                        14
   spare_trigger_00_nand0  trigger_00  ``rdata[1]`` next state  A=u_core/u_regs/_1102_    Y=eco_rdata1_d      u_core/u_regs/rdata[1]$_DFFE_PP0P_/D  190
                                                                B=eco_chip_id_idle
   ======================  ==========  =======================  ========================  ==================  ====================================  ==========

14.6 What the patch showed
--------------------------

Both changes fit in two clusters, nine spares in all, with no buffer, and every path of the
patch met setup and hold with margin in both modes, so no spare went to a hold repair. The
readout region (``u_fmt``, ``u_spi``, ``u_regs``, 3,647 cells) holds one cluster of its
own, ``readout_00``, placed between the formatter and the register file. That cluster lies
371 um from ``shift[4]`` and 285 um from ``rdata[0]``, since the formatter's cells sit by
the candidate slice and the register file's by the trigger path, so both changes took the
neighbouring clusters ``slice_c_03`` and ``trigger_00``. The cover of section 14.3 serves a
region from its neighbours' clusters, as it was derived to do, and every standard cell had
all types within 177 um before the patch.

The patch takes both NAND2 and the AND-OR-invert of ``slice_c_03`` and both NOR2 of
``trigger_00``. The spares left reach every standard cell within 200 um for the flop, MUX2,
XOR2, inverter, buffer and tie cells (177 um at most, as before the patch), but NAND2
(255 um), NOR2 (263 um) and AND-OR-invert (256 um) now leave cells near those two clusters
beyond it, as the spare check reports. A next change there takes those gates from the
clusters around them, or a longer wire.

The register behind ``ro_busy`` resets to 1, so synthesis stores its complement in a
reset-to-0 flop and inverts its output, and ``_010_`` carries ``~ro_busy``. A first patch
that took ``_010_`` for ``ro_busy`` set ``BUSY_SEEN`` in every event; gate simulation of the
patched netlist found it and the equivalence check could not pair the new register. The
polarity of every net that a patch reads is taken from the base netlist, not from the RTL
name of its register.

The register of ``ro_busy`` stands 593 um from ``slice_c_03``, so the route of ``_010_``
grew from 21 um to 763 um, mostly on Metal3 to Metal5, and its slew and timing stay within
their limits without a spare buffer.

14.7 Revision code
------------------

The low byte of ``CHIP_ID`` holds the revision: the base layer set in bits 7 to 4 and the
metal revision of that set in bits 3 to 0, so release 2.0 reads 0x10 and base layer set 2
reads 0x20 (interface, section 5.2). Each bit is driven by one of two tie cells of ``u_core/u_regs/u_rev``, a
``sg13g2_tiehi`` (``g_bit[i].u_hi``) and a ``sg13g2_tielo`` (``g_bit[i].u_lo``), which abut
in one row. The bit net joins one of them and the other's output is open, and bit i reads 1
when its net is on the tiehi. A metal revision turns a bit by moving the bit net's pin to
the neighbour cell, 1.92 um away, and takes no spare.

The floorplan step removes unloaded cells as dead logic and gives every tie load a tie
cell of its own, so the 16 cells and the 8 bit nets are marked dont_touch before it runs.
After global placement each pair is set where the placer left the cell on the bit net,
beside the ``CHIP_ID`` read logic, with the tiehi on the left, and both cells are fixed.
The floorplan check fails unless the 16 cells exist, each pair abuts in one row, each bit
net joins exactly one cell of its pair while the other's output is open, and the bits read
the release's value (0x20, or the value that ``FLOOR_REVISION`` gives). It also plants a
pair pulled one row apart and a bit moved to its other cell, and fails unless it finds
both. The pairs of the final layout of release 2.0 stand as below, lower-left corners.

.. table:: Revision code pairs of release 2.0

   ===  =====  ===========  ================  ================
   Bit  Value  Bit net on   tiehi (um)        tielo (um)
   ===  =====  ===========  ================  ================
   7    0      tielo        919.68, 1168.02   921.60, 1168.02
   6    0      tielo        928.80, 1168.02   930.72, 1168.02
   5    0      tielo        934.08, 1168.02   936.00, 1168.02
   4    1      tiehi        865.44, 1217.16   867.36, 1217.16
   3    0      tielo        901.92, 1213.38   903.84, 1213.38
   2    0      tielo        889.44, 1217.16   891.36, 1217.16
   1    0      tielo        896.64, 1217.16   898.56, 1217.16
   0    0      tielo        900.48, 1217.16   902.40, 1217.16
   ===  =====  ===========  ================  ================

``make revision-trial`` turns bit 0 on the routed database of the base layers, as a trial
that is not released: its table (``flow/revision_trial.rst``) moves every load of
``g_bit[0].u_lo`` to ``g_bit[0].u_hi``, the metal-revision stage routes the touched nets,
refills the metal locally and compares the masks with the base's. The floorplan check
then reads 0x21 on the trial's DEF of base layer set 2 (0x11 on release 2.0's).

14.8 Metal revisions
--------------------

A metal revision of a base layer set leaves the frozen design's RTL, testbench and scripts
as they are. Its RTL and test change is a patch in ``eco/``, which make applies to a copy of
the sources, and its base is the base layer set's own final layout, which the release's
files rebuild from a clone without history. The next base layer set takes the patch into
its RTL, as base layer set 2 took release 2.1's. Its patch table connects spares or moves loads to other
drivers (the revision code), and the metal-revision stage (``make patch``, with
``PATCH_SOURCE`` naming the table) routes the touched nets, refills the metal where the
routing changed, and compares the masks and the nets with the base's. The floorplan check
takes the revision's value from ``FLOOR_REVISION``.


14.9 Metal revision 1 of release 2.0 (release 2.1)
--------------------------------------------------

Release 2.1 adds the ``SEU_SEEN`` event flag (interface, section 4.3) and reads 0xCB11 in
``CHIP_ID``. The resynthesized RTL gives the flag as one readout register whose next state
is ``seu_flag | (SEU_SEEN & ~START)`` and one term of H0 bit 5, ``START & SEU_SEEN``. The
base netlist holds every net that these need:

- ``seu_flag`` is the register ``u_core/u_regs/seu_flag``, whose output ``_011_`` drives
  the inverter towards the pad beside it. It stands 565 um from the readout region's cluster,
  so a spare buffer of ``matrix_00``, on the way, drives the new wire into that region.
- The busy flag's next state is ``_3253_``, an AND-OR whose AND input
  ``u_core/u_fmt/_0047_`` is low in ``START`` alone, and ``_0047_`` is the inverter output of
  ``u_core/u_fmt/_0014_``, so ``_0014_`` is high in ``START``.
- ``shift[5]`` takes its next state from the NAND4 ``u_core/u_fmt/_2734_``, which is 0 in
  ``START``. Its input C, ``u_core/u_fmt/_1035_``, runs on Metal2 and Metal3 alone, where the
  NAND4's output runs on Metal4. Input C is ANDed with ``~(START & SEU_SEEN)``, which sets
  the next state of ``shift[5]`` in ``START`` when the flag is set and leaves it as it was in
  every other state.
- ``CHIP_ID`` bit 0 moves from its tie-low cell to its tie-high cell, as in the revision
  trial (section 14.7).

The flag's register and its next state take the readout region's own cluster
``readout_00``, 100 um from the busy flag, and the H0 term takes ``slice_c_05``, 20 um from
the NAND4. The register's clock pin goes to the readout leaf ``clknet_leaf_200__013_`` (five
sinks before, six after) and its ``RESET_B`` to ``net4086``, a readout reset net with three
loads. The table below was read by the metal-revision stage of release 2.1 (commit
``bb2ab38``, whose ``make signoff`` applies it). Its cell and net names are those of
release 2.0's netlist.

.. table:: Patch of release 2.1

   ======================================  ==========  =======================  ===========================  ========================  ======================================================  ==========
   Spare                                   Cluster     Function                 Inputs                       Output                    Loads                                                   Reach (um)
   ======================================  ==========  =======================  ===========================  ========================  ======================================================  ==========
   spare_matrix_00_buf0                    matrix_00   ``seu_flag`` to the      A=_011_                      X=eco_seu_flag                                                                    352
                                                       readout region
   spare_readout_00_dff0                   readout_00  ``SEU_SEEN`` register    D=eco_seu_seen_d             Q=eco_seu_seen                                                                    206
                                                                                CLK=clknet_leaf_200__013_
                                                                                RESET_B=net4086
   spare_readout_00_aoi0                   readout_00  flag next state,         A1=eco_seu_seen              Y=eco_seu_seen_dn                                                                 352
                                                       inverted                 A2=u_core/u_fmt/_0047_
                                                                                B1=eco_seu_flag
   spare_readout_00_inv0                   readout_00  flag next state          A=eco_seu_seen_dn            Y=eco_seu_seen_d                                                                  13
   spare_slice_c_05_nand0                  slice_c_05  ``START`` and the flag,  A=u_core/u_fmt/_0014_        Y=eco_h0_seu_n                                                                    206
                                                       low                      B=eco_seu_seen
   spare_slice_c_05_nand1                  slice_c_05  input C of the NAND4,    A=eco_h0_seu_n               Y=eco_h0_term_n                                                                   80
                                                       inverted                 B=u_core/u_fmt/_1035_
   spare_slice_c_05_inv0                   slice_c_05  input C of the NAND4     A=eco_h0_term_n              Y=eco_h0_term             u_core/u_fmt/_2734_/C                                   27
   u_core/u_regs/u_rev/g_bit[0].u_hi                   revision bit 0                                        L_HI=eco_revision_bit0    every load of u_core/u_regs/u_rev/g_bit[0].u_lo/L_LO
   ======================================  ==========  =======================  ===========================  ========================  ======================================================  ==========

The patch takes seven spares of three clusters and no spare buffer for hold. Reach is the
largest distance from the spare to another pin of its nets, from the spare check on the
patched layout. The buffer of ``matrix_00`` and the AND-OR-invert of ``readout_00`` reach
352 um, the length of the new wire from the buffer to the readout region.

The stage routes the touched nets on Metal2 and Metal3 alone (``tools/eco_route_patch.tcl``),
and every net of the table took only those layers, 2,500 um in all against 1,073 um before.
Two neighbours were moved by one track so that the router could reach a spare's pin:
``net6792`` beside the tie-high cell of revision bit 0 and ``write_c[3]`` beside the flop of
``readout_00``. The tie net ``spare_readout_00_lo0`` had a Metal4 jog of 10 um in the base,
which is removed when the net is routed again, so the revision changes Via3 and Metal4 by
that jog as well as Via1, Metal2, Via2 and Metal3. Three of the 148 tie nets of the base
have such a jog, and a later revision can choose a flop whose tie net has none.

After the patch the free spares reach every standard cell within 200 um for every type but
NAND2 (244 um), AND-OR-invert (239 um) and buffer (239 um), as the spare check notes.

15. Layout measures of base layer set 2
=======================================

Base layer set 2 (release 3.0) keeps release 2.0's floorplan, pads, modes, constraints
and clock plan, and its RTL is release 2.0's with release 2.1's change taken in. The
baseline is run B2, the unchanged flow of release 2.0 on that RTL, a whole sign-off run
from a clean checkout ("Base layer set 2 runs", section 3). Its layout is in the same
shape as release 2.0's, and the causes found in the records of releases 2.0 and 2.1 stand
in it. The measures below are for the layout of release 3.0. They change the clock trees,
the repair and ECO stages, the spare clusters and the routing of their tie nets, and
none of them changes the RTL, the constraints or the testbench. Each estimate is read
from run B2's tables: the clock report, the power breakdown by group and cell kind, the
hold census and the spare check.

The readout repair ("Readout repair runs") changed the RTL after B2, and the clock stage
changed after it ("Core clock balance runs"). The divider's delay cell is gone (L1, with
the delay cell that the clock stage puts beside ``div_q`` as the only load of its scan
branch), the readout tree's first cell is sized for the multiplexer (a part of L2; the
abutting sites are not taken), and the core delay is chosen on Metal4's wire values
(L5), as section 2.4 describes. The layout that the other measures now start from is
record run K4's: core mean 2.165 ns and readout mean 2.211 ns at the slow corner, a core
delay of 0.77 ns and 648 hold and ECO cells. The estimates below were made from B2 and
are not made again.

15.1 Causes in the baseline
---------------------------

The table below gives the baseline figure of each cause, with release 2.0's.

.. table:: Causes and their baseline figures

   ============================================  =================  =================  ==========================================
   Cause                                         Release 2.0, F9    Baseline, B2       Where the cause is shown
   ============================================  =================  =================  ==========================================
   Core registers' mean clock arrival, slow      2.305 ns           2.301 ns           "Release 2.0 runs", section 3; clock
                                                                                       report
   Readout registers' mean clock arrival, slow   2.361 ns           2.414 ns           same
   Divider ``div_q``, clock arrival, slow        0.762 ns           0.754 ns           clock report, earliest sinks
   Clock network power, typical corner           8.44 mW            8.38 mW            power breakdown by group
   Clock gates and their copies                  878, 2.86 mW       878, 2.86 mW       power breakdown by cell kind
   Tree above the leaves (inverters, buffers)    4.07 mW            3.98 mW            same
   Hold and ECO cells                            668                578                hold census
   Of them: bus pins, test capture, SRAM pins    269, 189, 98       218, 156, 86       same
   Of them: cells that no miss needs             52                 51                 same
   Spare reach, every type                       179 um             174 um             spare check
   Spare reach with one cluster's type used up   not measured       334 to 341 um      final DEF, each cluster left out in turn
   Spare tie nets with wire on Metal4            3 of 148           4 of 144           final DEF
   ============================================  =================  =================  ==========================================

The core tree waits for the readout tree (section 2.4), so in B2 the core mean was set by
the readout path: the pad, the divider's clock buffer, the divider's delay cell, the divider
and the readout multiplexer, then a readout tree over all three SRAM slices. In run B2 the
readout mean is 0.11 ns later than the core mean. B2's divider delay cell was there for
scan shift: it kept the divider near the mean register arrival in ``shift``. Every gated
register arrives one gate after its leaf, 0.29 ns after the free registers at the slow
corner (2.322 against 2.029 ns). The gate copies draw 2.86 mW of the clock network's
8.38 mW, and the tree above the leaves 3.98 mW, most of it in the 1,137 inverters that
fan out to the 878 gate clock pins.

The hold cells of the test-capture class follow from the core delay, in B2 the two cells
(0.92 ns) between the ``clk_core`` pad and the core tree that bring the core mean to the
readout mean. The bus and SPI registers are clocked ahead of that delay in ``shift``
(section 2.4), so each path from them to a core register must hold for it. The cut from
three cells (1.35 ns) to two in release 2.0 took this class from 624 to 189 cells.

A revision that takes every spare of one type from a cluster leaves the cells around it
up to twice the cluster spacing from the next spare of that type. Release 2.1 took both
NAND2 of ``slice_c_05`` and the AND-OR-invert and buffer of ``readout_00`` and
``matrix_00``, and the reach went from 173 to 244 um for NAND2, from 170 to 239 um for
the AND-OR-invert and from 167 to 239 um for the buffer. In run B2 the worst case, a whole
cluster of one type used up, is 334 to 341 um for every type. Four tie nets of the spares
run a short jog on Metal4, and a revision that routes one of them again changes Via3 and
Metal4, as release 2.1 did.

15.2 Measures
-------------

The measures are listed below with their estimated gains, their risks and the check that shows each, in the order in which the clock measures build on each other.

.. table:: Layout measures of release 3.0

   ====  ========================================  ========================================  ========================================  ========================================
   Row   Measure                                   Estimated gain, from run B2               Risk                                      Check or figure
   ====  ========================================  ========================================  ========================================  ========================================
   L1    Take the divider's delay cell (the one    Readout path 0.35 ns shorter: readout     Without a cell beside it the divider      Clock report (readout mean, divider's
         cell between the divider's clock buffer   mean 2.41 to about 2.06 ns at the slow    drove its scan load over about 1 mm       clock-to-output, multiplexer input
         and ``div_q``) out of its clock path. A   corner.                                   (1.06 ns in run T4), which the buffer     slew); ``div_q``'s loads and wire length
         dont_touch buffer beside ``div_q`` stays                                            prevents. The divider's lead over the     in the DEF; hold census, scan shift
         the only load of its scan branch, and                                               core mean (1.55 ns in B2) grows to about  class; scan flush
         the scan path's hold delay goes behind                                              1.66 ns, so its scan-out path needs more
         that buffer.                                                                        hold delay in ``shift``.
   L5    With L1, a core delay of about 0.68 ns    Core mean 2.30 to about 2.06 ns at the    The core delay is fixed before routing,   Clock report, readout mean less core
         in place of 0.92 ns, chosen on the        slow corner. Test-capture hold cells 156  which moved the means by 0.07 and 0.11    mean within 0.10 ns at both corners;
         placement estimate as today, so that the  to about 80 to 100: the 0.43 ns cut of    ns between T5 and F9. The removal and     sign-off setup and hold on the
         core mean meets the readout mean within   release 2.0 removed 70% of the class,     hold of ``rst_n`` and ``scan_en`` in      ``clk_core`` to ``clk_rd`` paths in both
         0.10 ns.                                  and this cut is 0.24 ns.                  ``shift`` move with the core delay.       modes; hold census, test capture
   L2    Put the divider, its toggle and the       0.05 to 0.10 ns of the 0.58 ns in the     The strongest flop is on the synthesis    Clock report; sign-off electrical (slew
         readout multiplexer in abutting sites at  divider and multiplexer, taken off the    don't-use list, so only the multiplexer   at the multiplexer)
         the readout root, and drive the           core delay as well.                       and the wire can gain.
         multiplexer with the 2x cell.
   L3    Readout and core trunks as balanced       0.10 to 0.20 ns of the readout tree's     Wide wires take Metal4 and Metal5 tracks  Routed clock report, readout mean less
         trees on Metal4 and Metal5 with a         1.0 ns. The core tree's gain is not       from the buses over the slices. The two   core mean; bus plan routes; global-route
         wide-wire rule on their first three       derived and must be read from the routed  trees gain unequally after routing,       overflow; sign-off DRC; power breakdown,
         levels.                                   clock report.                             after the core delay was chosen (L5), so  tree above the leaves
                                                                                             the hand-over skew moves. Wide wires add
                                                                                             clock power that offsets part of L4.
   L4    One gate copy for every eight registers   Clock network 8.38 to about 5.9 to 6.5    A copy with eight loads has a slower      Power breakdown, clock network row and
         in place of four, placed amid them.       mW: about 430 copies fewer (1.40 mW), a   edge, so the sign-off slew at the gate    cell kinds; sign-off electrical; clock
                                                   fifth to a third of the tree above the    outputs and the gated registers' arrival  report, gated against free and the
                                                   leaves (0.8 to 1.3 mW), less 0.2 to 0.3   grow. The latest registers of B2 sit      latest copies; sign-off setup of the
                                                   mW of longer leaf wire.                   behind copy 33 of ``u_cg_window`` at      hand-over registers
                                                                                             2.580 ns, and those of F9 behind copy 25
                                                                                             of ``u_cg_hand`` (loads 280 um apart, at
                                                                                             the hand-over). The added delay must be
                                                                                             read from the copies with the widest
                                                                                             spread. More hold cells behind the
                                                                                             gates.
   L6    Remove a hold cell only where every path  Up to 51 cells and their leakage, fewer   A miss that a later ECO brings.           Hold census on the extraction after the
         through it keeps at least 20 ps of hold   where the 20 ps margin keeps them.                                                  removal; sign-off hold at every corner
         slack at the fast and slow corners in                                                                                         and mode
         ``func`` and ``shift`` without it
         (section 8), as a scripted step after
         the routed hold ECO. Cells of the
         SRAM-pin class stay, since that class
         rests on the -55 C SRAM view.
   L7    Bus clock trees with the port registers   Bus-pin hold cells 218 to about 130,      The paths from the port registers into    Hold census, every class at both
         on their first levels, about 0.1 ns       estimated at the fast corner alone. The   the entry registers behind                corners; bus plan, hold and setup at the
         earlier at the fast corner.               cells that the same skew brings into the  ``g_entry[0..3].u_cg_entry`` of           pins; clock report, port registers
                                                   capture units are not estimated.          ``u_dcap`` and ``u_tcap`` take the new
                                                                                             skew (about 0.24 ns at the slow corner)
                                                                                             in both modes. Setup at the bus pins,
                                                                                             worst +1.55 ns on ``dbus``.
   L8    A second AND-OR-invert, buffer, MUX2 and  Reach after a revision like release       About 216 cells and 180 tie nets in       Spare check, reach by type with release
         XOR2, a third NAND2 and a fifth tie-low   2.1's held at the base's 174 um. The      place of 144, about 2,400 um2 (0.5% of    2.1's spares taken and loads per tie;
         cell in every cluster.                    whole-cluster case stays near 340 um.     the cell area), and leakage. The 11 new   sign-off fanout; floorplan check
                                                                                             tied inputs need the fifth tie cell to
                                                                                             keep eight loads a tie. Clusters grow by
                                                                                             one 20 um row.
   L9    Route the spare tie nets on Metal2 and    No Via3 or Metal4 change from a tie net   More wire on Metal2 and Metal3 at the     Tie nets with wire above Metal3 in the
         Metal3 alone, by their own layer limit.   in a later revision (4 nets now).         clusters makes the router move more       final DEF, 0; a trial revision that
                                                                                             neighbours when a revision reaches a      connects a spare of each type, a flop
                                                                                             spare's pin, as it moved two in release   among them, in several clusters, with
                                                                                             2.1.                                      its masks within Via1 to Metal3 and its
                                                                                                                                       moved neighbours counted by ``make
                                                                                                                                       patch-nets``
   ====  ========================================  ========================================  ========================================  ========================================

L1 shortens the readout path, and L5 then takes the same time off the core delay, so the
two go together. With L1 and L5 the core mean is estimated at about 2.06 ns at the slow
corner, and with L2 and L3 at about 1.76 to 1.91 ns, against the 2.0 ns asked for release
2.0. The power figure is taken on the same sustained workload and corner as in runs F9
and B2, so L4's gain is read from the same activity.
