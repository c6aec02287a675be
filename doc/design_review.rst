.. ----------------------------------------------------------------------------
.. design_review.rst : review findings on the design plan
.. ----------------------------------------------------------------------------

=========================
Bushbuck-CM design review
=========================

The design plan was reviewed before design work by readers who had only the requirements
and the plan, and who worked concrete cases through it. Rows R1 to R8 come from the review
of the first plan, and rows S1 to S4 from a second review of the plan after those fixes.
Row C1 is the hazard of the release 1.2 change of function (interface 8), and row C2 that
of release 2.0's revision code (interface 5.2 and 8). Rows G1 to G5
come from the review of the clock and power sections of the plan for release 2.0 (plan
2.4, 4.5, 5.3, 9.4 and 9.5). Rows M1 and M2 are gaps of the testbench that
the mutant draw of release 2.0's sign-off found: a change of the design that
no run caught although a pin shows it. Rows E1 to E8 come from the review of
release 2.1's change of function (interface 4.2, 4.3, 5.2 to 5.4, 6 and 7 with the
``SEU_SEEN`` text), made before its patch. Rows N1 to N9 come from the review of plan
section 15, the layout measures of base layer set 2, made before any of them is built, by
a reader who had the requirements, the plan and the records of releases 2.0 and 2.1. Rows
W1 to W6 come from the review of the readout's rules at a loss of pairing and at a
``LATENCY`` write (plan 5.3 and 5.4, interface 4.1, 4.2 and 7), made after that change was
built, by a reader who had the requirements, the plan and the interface. Each row is a
fault shown by its failing case, and none of the fixes eases a requirement.
Testbench runs are named as the bench's ``+test`` argument. Sections named "interface"
are those of "Bushbuck-CM interface", and sections named "plan" those of "Bushbuck-CM
design plan".

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No pin marks beat 0. A capture reset that ends on a beat-1 edge pairs beat 1 of one
       crossing with beat 0 of the next, so every hit of that bus lands on a wrong channel,
       and alignment cannot repair it. The sector logic cannot tell the candidate beats
       apart either.
     - high
     - The doublet capture frames on the first BCR beat and checks the frame at every
       BCR. The triplet capture locks on a training pattern, and an unlocked capture
       delivers empty crossings. Candidate beat 0 leaves on a fixed phase, and
       ``CAND_TRAIN`` sends a pattern that marks it (interface 2.2, 2.3 and 3.2).
     - ``resets`` (each capture reset alone at both beat phases, in mid-traffic),
       ``cand_train``
   * - R2
     - The read waited for a fixed slot of the crossing, up to 3 cycles after the entry
       was written, so the worst bus phase gave 20 to 21 cycles and no reserve. A read
       index taken from the synchronized pointer at every crossing could flip by one
       entry near the metastable phase, moving the latency by 4 cycles and the pairing by
       one crossing.
     - high
     - The read phase is set once at pairing, at the first cycle with both entries stable
       plus one cycle of margin, or later by ``READ_DELAY``. The read pointers then run
       free and the synchronized pointers only detect slips. The budget is taken at the
       worst phase, 17 cycles with a reserve of 3 (plan 4.3).
     - ``phases`` (bus phases across the slot boundary, repeated resets at one phase,
       ``READ_DELAY`` 1 to 3), with ``FIGURE latency_cycles`` and
       ``FIGURE latency_spread_cycles``
   * - R3
     - L1As on crossings N and N + 1 need six derandomizer writes in four crossings of
       one write slot each, and k consecutive L1As need 3k writes in k + 2 slots.
     - high
     - A crossing that the windows of L1As up to two crossings apart share is stored
       once, with an event queue that holds each event's start, L1 ID and flags, so the
       derandomizer writes at most once per crossing (plan 5.3).
     - ``l1a_busy`` (L1As on consecutive crossings, two apart and in runs of three to 70,
       up to BUSY and past it)
   * - R4
     - ``spi_sclk`` runs only inside frames, so a release synchronized on it ends two
       edges into the first frame, whose address and data then decode shifted by two
       bits. A frame across the release decodes its tail as a new frame and can write a
       control register.
     - high
     - The SPI domain has no release synchronizer. Its bit counter and shift register are
       cleared while ``spi_cs_n`` is high, a flag set at a frame's first edge and cleared
       by ``rst_n`` blocks a frame that ``rst_n`` cuts, and a frame acts only at its exact
       bit count while the register file is out of reset (plan 3).
     - ``regs`` (write at the first SCLK edge after ``rst_n``, frames cut short and too
       long, frames that overlap ``rst_n``)
   * - R5
     - At latency 100, a readout reset that ends at write address 0 and an L1A in crossing
       1 read addresses 924 to 926, which hold words from before the reset, or unknown
       contents after power-up.
     - medium
     - After a readout reset or power-up ``ro_busy`` stays asserted, and L1As give
       ``EMPTY`` events, until L + 2 crossings have been written (interface 4.1, 4.2).
     - ``ro_latency`` (L1As in the first crossings after a readout reset at latencies 0,
       1 and 1023), and the four-state simulation, in which ``ro_d`` is known after reset
   * - R6
     - On the 2,320 um die set by the ring, the first SRAM arrangement left 76 um at the
       centre line, less than the halos on both sides, and an 89 um band across. The
       matrix had no room.
     - high
     - Each slice stands in its own bus's entry corner, D south-west, T north-east and C
       south-east, which leaves a band across the centre and the north-west quarter free
       (plan 11).
     - The first placement's picture and congestion map, with no global-route overflow at
       the matrix, the channel mouths or Metal5 over the SRAMs, and the floorplan check
       in CI
   * - R7
     - The slices' channels opened toward the other bus, so both 64-bit write buses and
       the majority bus crossed the 76 um centre gap, about 170 nets on about 316 tracks,
       and slice C blocked the triplet entry.
     - medium
     - As R6. Each channel opens toward its own capture unit.
     - The bus plan table (plan 13)
   * - R8
     - The fast corner is 1.32 V and -40 C, but the PDK's only fast SRAM view is at
       -55 C, so hold at the SRAM pins rests on a model of another corner.
     - medium
     - The documents state the mismatch and mark SRAM-pin hold figures as estimates. Hold
       into the SRAMs is repaired with 0.1 ns of margin (plan 8).
     - The sign-off run's fast-corner hold report at the SRAM pins, recorded in the run
       table as an estimate
   * - S1
     - Nothing told the chip which triplet crossing belongs to which doublet crossing.
       With the buses up to a crossing apart, two read phases both met the stability
       rule, so pairing could be off by one crossing.
     - high
     - The triplet training sends a marker crossing in the BCR crossing, and the chip
       pairs on BCR and marker (interface 2.3 and 2.4).
     - ``pairing`` (bus lags from half a core cycle to one bus period, both ways, each
       paired again after two trigger resets)
   * - S2
     - While the doublet capture waited for BCR after a reset, L1As arrived with
       ``ro_busy`` low and were lost, so the L1 IDs that followed were wrong.
     - high
     - ``ro_busy`` is asserted while the chip is unpaired, and every event after pairing
       was lost carries ``L1ID_INVALID`` until a readout reset (interface 2.4, 4.3 and 6).
     - ``resets`` (capture and trigger resets in mid-traffic, a later loss of
       pairing that marks the events after it, and one write that ends a readout
       reset and resets the trigger path, at both ``clk_out`` phases), ``slip``
   * - S3
     - After lock, a slip of one beat on the triplet bus went undetected, and every
       triplet hit moved by a beat.
     - high
     - The core checks each bus's crossing phase at every crossing, within one core
       cycle, and drops pairing on a slip, which sets ``DSLIP`` or ``TSLIP``
       (interface 2.4).
     - ``slip`` (a beat skipped or added on each bus, and a BCR that breaks the doublet
       frame)
   * - S4
     - Scan capture had no hold check between the former clock domains, whose clocks
       reach ``clk_core`` through different multiplexers and trees in test mode.
     - medium
     - The shift mode's constraints leave ``scan_en`` free, time every register on
       ``clk_core`` at 50 ns and apply none of the functional asynchronous exceptions
       (plan 2.2).
     - Sign-off hold in the shift mode at the slow and fast corners
   * - C1
     - ``BUSY_SEEN`` is new in H0 bit 4. When ``ro_busy`` rises in the ``clk_out`` cycle
       that loads H0, after a window with ``ro_busy`` low, a flag that the load clears
       loses that cycle, and a flag that takes the cycle in before the load gives it to
       the event being loaded. Either way the readout system misses or misplaces a BUSY
       period.
     - medium
     - The load cycle counts for the next event, not the one being loaded. A chip reset
       or a readout reset clears the flag, and the first event after a readout reset has
       it set because ``ro_busy`` stays asserted for L + 2 crossings. The CRC covers bit 4,
       and ``CHIP_ID`` reads 0xCB02 (interface 4.3 and 5.2).
     - Every run, which checks bit 4 of each event against ``ro_busy`` at the pin since
       the previous header load, ``l1a_busy`` (``BUSY_THRESHOLD`` set to 0 so that
       ``ro_busy`` rises across seven cycles around the load cycle, and restored so that it
       falls across seven), ``resets`` (the first events after every reset), ``regs``
       and ``seu`` (``CHIP_ID`` and its alias)
   * - C2
     - The revision code's bits come from tie cells. The floorplan step removes an
       unloaded cell as dead logic and gives every tie load a tie cell of its own, so the
       open cell of each pair would vanish and the driving one would move to its load: a
       later metal revision would then find no neighbour to move a bit to.
     - medium
     - The 16 cells and their bit nets are marked dont_touch before the floorplan step, each
       pair is fixed side by side after global placement, and ``CHIP_ID`` reads 0xCB10,
       [7:4] the base layer set and [3:0] its metal revision (interface 5.2, plan 14.7).
     - The floorplan check on the placed and the final DEF (16 cells, pairs abutting, one
       cell on each bit net, value 0x10, two planted faults), ``regs`` and ``seu``
       (``CHIP_ID`` and its alias), ``make revision-trial`` (0x11 after one move)
   * - G1
     - A gate is open in reset and its ``running`` register is set only by the first edge
       after it, so that edge passes whatever the enable. ``cand_toggle``, the hand-over
       register's toggle and ``rd_ack_toggle``, which had lost their own load condition
       behind their gates, flip once after every reset of their domain: a candidate pair
       or a crossing is announced that was never made, on a rising ``clk_rd`` edge.
     - high
     - The three toggles run free, each with its own load condition. Registers behind a
       gate that load only data take one value at that edge, which no valid bit announces
       (plan 4.5).
     - ``make handover`` (every run with the hand-over check bound), which failed on the
       earlier RTL in every run with ``cand_toggle`` and ``hand_toggle`` changing on a
       rising ``clk_rd`` edge, and passes on the fixed one; ``resets``
   * - G2
     - With ``READ_DELAY`` at 1 the read, taken as later by exactly one core cycle
       (interface 2.4), would load the candidate and hand-over registers on a rising
       ``clk_rd`` edge, which plan 4.2 rules out.
     - medium
     - Both documents state the rule the design has had since release 1.0: that many core
       cycles after the first stable cycle with its margin, or one more where the read
       would then start in a ``clk_rd`` low cycle. At 3 the worst case is 20 cycles, and
       the limit of 20 holds at 0 (interface 2.4 and its revision notes, plan 4.3).
     - ``phases`` (``READ_DELAY`` 1, 2 and 3 after a pairing), in ``make handover`` with
       the hand-over check bound
   * - G3
     - The plan kept the die at 2,322 um but gave no area for some 880 gate copies, about
       a scan flop each, against the headroom of the ring-set die.
     - medium
     - A copy is 30.8 um2, half a scan flop, and synthesis no longer builds about 2,500
       enable multiplexers; plan 4.5 gives both and the layout's utilization (section 13).
     - Sign-off placement and density checks of the release run
   * - G4
     - The estimate of the gates' own clock power (about 2 mW) was low: by the clock-pin
       power per register of release 1.2, 880 copies draw several milliwatts.
     - low
     - The estimate is 3 mW, and the release record gives the copies' power from the
       sign-off run (plan 9.5).
     - Sign-off power of the release run, broken down by ``make power-breakdown``
   * - G5
     - The power goal of 54.0 mW was called 15% below the core's 47.8 mW, which it is not.
     - low
     - The goal is 54.0 mW in total: release 1.2's 61.1 mW less 15% of its core power
       (plan 9.5 and the sign-off configuration).
     - Sign-off goal ``power_mw``
   * - M1
     - ``clk_out`` of the opposite phase, or one core cycle late, passed every run,
       because each receiver check samples on ``clk_out`` itself. Interface 1 said only
       that the phase is set by the end of ``rst_n``, so no run could fail on it.
     - medium
     - Interface 1 states the phase: ``clk_out`` is low in reset and rises first with
       the third rising edge of ``clk_core`` after ``rst_n`` rises (revision note of
       release 2.0). The testbench checks it at every ``clk_core`` edge after each
       chip reset.
     - Every run (the ``clk_out`` phase check), on the RTL and both netlists
   * - M2
     - Pairing lost while 64 events wait was never driven, so an event queue that wrote
       the L1A count into the full queue's oldest entry at the loss sent that event
       with a wrong L1 ID unseen.
     - medium
     - No change of the design. A run fills the derandomizer and loses pairing three
       times, the first between the last word read of one event and the header of the
       next (interface 4.2, 4.3 and 6).
     - ``queue_loss``
   * - E1
     - The first text of the ``ERRORS`` clear that meets a header load said that
       ``SEU_SEEN`` is then set in that event and the next. A clear written while
       ``ERRORS`` is already 0 leaves both clear, and an upset raised one core cycle
       before the load cycle and cleared in it reaches only the next event.
     - high
     - Interface 4.3 gives the rule once: ``seu_flag`` in the header load cycle counts for
       the next event. Interface 5.2 states when a clear reaches ``seu_flag``, and the
       row of section 7 follows from both.
     - ``seu`` (the ``ERRORS`` clear and a TMR injection swept over the header load
       cycle, nine points each, hits counted and required), and the ``SEU_SEEN`` check
       against ``seu_flag`` in every event of every run
   * - E2
     - Interface 5.4 said that an injection into ``CONTROL`` or ``LATENCY`` always sets
       ``ERRORS.TMR``. An injection of the value the copy holds, or of unused bits only,
       changes no copy, and 5.3 sets ``ERRORS.TMR`` only when a copy differs.
     - high
     - Interface 5.4: only an injection that changes the copy is corrected and sets
       ``ERRORS.TMR``, and unused bits of the data are dropped, as in any write.
     - ``seu`` (injections that change nothing, ``ERRORS`` read back 0 and
       ``SEU_SEEN`` clear after them)
   * - E3
     - An injection that meets the correction of an upset in the same register: 5.3 took
       the write into all three copies, while 5.4 said that the voted value never changes.
     - high
     - Interface 5.3 and section 7: the injection writes the first copy, and the
       correction writes the other two.
     - Not covered by a run: the case needs an upset inside the chip in the cycle of the
       injection, which the pins cannot make. The RTL of ``cm_regs`` was read for it.
   * - E4
     - An upset that sets ``ERRORS`` at a rising ``clk_out`` edge and a clear that takes
       effect at the next core edge: ``seu_flag`` never rises, so no event reports it.
     - medium
     - No change in a metal revision. Interface 5.2 states the case. With SPI alone it
       cannot occur, since an injection and a clear are separate frames.
     - Not covered by a run, for the reason given
   * - E5
     - A parity mismatch sets ``ERRORS.PARITY`` in every cycle until the register is
       written, so a clear alone leaves ``seu_flag`` high. The text suggested that the
       clear ends it.
     - medium
     - Interface 5.3: the mismatch stands until the register is written through its own
       address, or until a later injection restores its parity.
     - ``seu`` (a parity error, the register written again, then ``ERRORS`` cleared
       between two events)
   * - E6
     - An upset flagged and cleared between the last header and the end of a readout
       reset is reported in no event, since the reset clears ``SEU_SEEN``.
     - medium
     - The request asks that a readout reset clear the flag, so interface 4.3 keeps the
       rule and states the consequence.
     - ``seu`` (``ERRORS`` cleared inside a readout reset, first event after it clear)
   * - E7
     - "The next event sent has ``OVERFLOW`` set" names no cycle, so a drop in a header
       load cycle could be reported in that event or the next. What a readout reset does
       to a drop not yet reported is not stated either.
     - medium
     - Interface 4.2: the event of the next L1A that is accepted carries ``OVERFLOW``,
       the rule that the testbench has checked since release 1.0. The readout reset
       case was left open in release 2.1, whose change does not touch it. Base layer
       set 2 states it in 4.2: a readout reset clears a drop not yet reported, with
       the L1 ID, so the first event after it has ``OVERFLOW`` clear.
     - Every run that drops L1As (``l1a_busy``, ``queue_loss``): an event after a gap in
       the L1 IDs must carry ``OVERFLOW`` and no other may. ``l1a_busy`` (from base
       layer set 2): 64 events held behind one long frame, an L1A dropped, then a
       readout reset, whose first event must have L1 ID 0 and ``OVERFLOW`` clear.
   * - E8
     - Wording: "a chip reset" for ``rst_n``, the counting window given twice, and the
       section 7 row worded apart from 4.3.
     - low
     - Interface 4.3 names ``rst_n`` and gives the window once, and section 7 refers to it.
     - No run needed
   * - N1
     - L1 and L5 as first written took the core and readout means both 0.35 ns lower. In
       run B2 the readout mean (2.414 ns) is already 0.11 ns after the core mean (2.301
       ns), so after L1 it is about 2.06 ns, and two core delay cells (0.92 ns) would leave
       the core 0.24 to 0.34 ns late, one cell 0.12 to 0.22 ns early. The test-capture
       estimate rested on a 0.43 ns cut.
     - high
     - Plan 15.2: the core delay is derived from B2's readout mean (about 0.68 ns), held to
       0.10 ns between the means, and the test-capture estimate rests on the 0.24 ns cut
       (156 to about 80 to 100 cells).
     - Run K4 ("Core clock balance runs"), with L1 and L5 taken: a core delay of 0.77 ns,
       the readout mean 0.046 ns after the core mean at the slow corner and 0.031 ns
       before it at the fast corner (clock report, held to 0.10 ns by its limits),
       sign-off setup +1.237 ns and hold +0.020 ns in both modes, and 144 test-capture
       hold cells (152 in D3), not the 80 to 100 estimated.
   * - N2
     - L1 named no cell, and in run T4 the divider without a cell beside it drove its scan
       load over about 1 mm (1.06 ns against 0.36 ns). Hold repair could put the new delay
       at the far scan sink and lengthen the readout path by about 0.7 ns. The risk text
       also had the divider's lead wrong: it is already 1.55 ns in B2.
     - high
     - Plan 15.2: L1 removes the one cell between the divider's clock buffer and ``div_q``,
       keeps a dont_touch buffer beside ``div_q`` as the only load of its scan branch with
       the hold delay behind it, and gives the lead as 1.55 to about 1.66 ns.
     - Run K4: ``div_q`` drives the multiplexer, its toggle and the delay cell of its
       scan branch, each within a few um (final DEF); its clock-to-output is 0.419 ns at a
       0.131 ns clock slew and the multiplexer's input slew 0.115 ns (slow); its lead in
       ``shift`` is 1.376 ns by sign-off's port skew (limit 1.5 ns); 22 scan-shift hold
       cells; the scan flush passed.
   * - N3
     - L7 moves the bus port registers about 0.1 ns earlier at the fast corner (about 0.24
       ns slow), and their paths into the entry registers behind
       ``g_entry[0..3].u_cg_entry`` take that skew in both modes. The estimate of 218 to
       130 bus-pin cells uses the fast corner alone.
     - medium
     - Plan 15.2: L7's risk names the capture units' paths, and its estimate says that the
       cells moved into them are not estimated.
     - Not run. The hold census of every class at both corners and sign-off hold in both
       modes.
   * - N4
     - L8 adds 11 tied inputs to a cluster whose four tie-low cells already serve 25, so 36
       inputs would exceed eight loads a tie.
     - medium
     - Plan 15.2: L8 adds a fifth tie-low cell per cluster, about 216 cells and 180 tie
       nets.
     - Not run. Sign-off fanout and the spare check's loads per tie.
   * - N5
     - L9's check was the revision trial, which moves revision bit 0 between two tie cells
       and never reaches a spare tie net, so it cannot show the measure. More tie wire on
       Metal2 and Metal3 also makes the router move more neighbours, as it moved two in
       release 2.1.
     - medium
     - Plan 15.2: L9 is shown by a trial revision that connects a spare of each type, a
       flop among them, in several clusters, with its masks and moved neighbours counted,
       and names the risk.
     - Not run. ``make mask-compare`` and ``make patch-nets`` on that trial, and the tie
       nets above Metal3 in the DEF.
   * - N6
     - L6 removed every cell that no miss needs, which can leave paths near 0 ps against
       the 20 ps hold margin of section 8, and would remove SRAM-pin cells that rest on the
       -55 C SRAM view.
     - medium
     - Plan 15.2: a cell is removed only where every path through it keeps 20 ps at both
       corners in both modes, and the SRAM-pin class stays.
     - Not run. The hold census after removal and sign-off hold.
   * - N7
     - L3's gain shows only after routing, after the core delay was fixed on the placement
       estimate. Routing already moved the core and readout means unequally (0.07 and 0.11
       ns from T5 to F9), and "the same on the core tree" was not derived. The wide-wire
       power was in no estimate.
     - medium
     - Plan 15.2: L3 gives the core tree's gain as not derived, adds the routed hand-over
       skew to its check and the wide-wire power to its risk.
     - Not run. The routed clock report and the power breakdown.
   * - N8
     - L4's power did not add up: a third of the 3.98 mW tree is 1.33 mW, not the 0.6 to
       1.0 mW stated, and the stated terms gave 6.2 to 6.7 mW, not 6.5 to 6.9 mW. Its "up
       to 0.1 ns" later arrival was not derived, and its check missed the latest copies at
       the hand-over.
     - low
     - Plan 15.2: L4's estimate is 5.9 to 6.5 mW, with a fifth to a third of the tree, and
       its added delay is to be read from the copies with the widest spread, with the
       hand-over registers' setup in its check.
     - Not run. The power breakdown and the clock report.
   * - N9
     - Text: L5's risk said that bus-pin hold in ``shift`` moves with the core delay, while
       the bus test roots stand ahead of it. Section 15.1 gave release 2.1's spare reach as
       from 179 um, the MUX2 figure. The core mean range of L1 to L3 did not follow from
       its parts.
     - low
     - Plan 15.1 and 15.2 corrected: L5 names ``rst_n`` and ``scan_en`` alone, 15.1 gives
       each type's figures, and the range is 1.76 to 1.91 ns.
     - No run needed
   * - W1
     - The plan did not say which crossings are written at a loss. Taking a crossing m that
       was read before a ``DFRAME`` as written, the framing BCR crossing s can pair the buses
       again six core cycles after m, and the flush reads after m would meet the first read
       and write of s in the latency buffer.
     - high
     - Plan 5.3 and interface 4.1: the crossings still in the trigger path when pairing
       drops are discarded and their L1As ignored, the flush follows the loss within one
       core cycle, and a new stream's first write comes at least five ``clk_rd`` cycles
       after the loss.
     - ``make handover``: an assertion fails when a crossing starts during a flush (seen
       failing with the flush held on), in every run, with the frame-error case of
       ``slip`` that pairs again at the framing BCR crossing.
   * - W2
     - Plan 5.4 let the trigger system send 8 L1As after ``ro_busy`` rises. The count that
       raises it is taken about five crossings after its L1A, so with L1As on consecutive
       crossings five of the 8 are already sent.
     - low
     - Plan 5.4: 3 more after ``ro_busy`` rises. Interface 4.2's promise (64 - 56 = 8
       events of room) is unchanged.
     - No run needed
   * - W3
     - Interface 4.1 took an L1A's ``LATENCY`` when its crossing is written, while the
       read address is set one ``clk_rd`` cycle earlier.
     - low
     - Interface 4.1: the value in force four core cycles before the write edge.
     - ``ro_latency``, with every L1A at least one crossing from the write's effect. The
       exact edge is not run.
   * - W4
     - The L1A of the BCR crossing that pairs the buses again after a ``DFRAME``: its L1 ID
       and ``L1ID_INVALID`` were not decided, nor the L1A of the beat before it.
     - low
     - No change. Interface 4.1's delays decide it: the incomplete crossing is never
       written and its beat carries no counted L1A, and the L1A of the BCR crossing is
       taken after the loss, so it counts and has ``L1ID_INVALID`` set.
     - Not run. ``slip`` has no L1A in that crossing.
   * - W5
     - The two flush writes come in consecutive cycles, so a formatter read due in the
       first waits two edges, where interface 4.2 allowed one.
     - low
     - Interface 4.2: the first later edge whose cycle has no derandomizer write, two
       edges at most during a flush.
     - Not run. No frame's last read meets a flush in the testbench.
   * - W6
     - Interface 4.1 said that a window read after a loss is empty only when it holds a
       crossing after the loss, while one that reaches back before the stream started is
       empty as well.
     - low
     - Interface 4.1: a loss makes it empty only then.
     - No run needed
