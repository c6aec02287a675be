.. ----------------------------------------------------------------------------
.. readout_repair.rst : readout repair of base layer set 2, its runs
.. ----------------------------------------------------------------------------

====================
Readout repair runs
====================

Base layer set 2's readout broke three rules of the interface at a loss of
pairing and at a ``LATENCY`` write, and one crossing entry of the sign-off
configuration gave a mechanism that the RTL does not have. The RTL and the
configuration were repaired, the testbench gained the cases that the faults
fail, and the design was laid out and signed off again (runs D1 to D3).

1. Faults and repair
====================

The faults were read at the pins on the RTL of commit ``337a13e`` and mended
in commit ``b56c02a``.

.. table:: Faults of the readout

   ====  ===========================  ==============================================  ==============================================
   Item  Rule (interface)             Seen before the repair                          Repair
   ====  ===========================  ==============================================  ==============================================
   1     4.1: a word written after    The events of L1As in the last two crossings    After a loss the latency buffer makes two
         the stream started is        written before a loss were sent ``EMPTY``,      flush reads in the next two ``clk_rd`` cycles,
         valid                        with no blocks and BCID 0                       as if two more crossings had come, without a
                                                                                      write. The derandomizer no longer closes open
                                                                                      windows at the loss, and marks an event
                                                                                      ``EMPTY`` from each stored word's validity
   2     6: ``L1ID_INVALID`` is       The last L1A counted before a loss had          ``EMPTY`` and ``L1ID_INVALID`` of a pushed
         taken with the L1A           ``L1ID_INVALID`` set                            event come from the state before its crossing's
                                                                                      cycle, not from the pairing in that cycle
   3     4.1: one window, one         A ``LATENCY`` write while a window was read     A window is read with one value: an L1A within
         ``LATENCY``                  gave one event words of two latencies           two crossings of an earlier one keeps that
                                                                                      one's, as interface 4.1 now states
   ====  ===========================  ==============================================  ==============================================

The flush needs the first crossing of a new stream to start after its second
read. An assertion bound beside the hand-over check (plan section 4.2) fails
when a crossing starts during the flush. It was seen failing once, on a copy
of the RTL with the flush step held on while paired::

    ERROR: tb/cm_handover_check.sv:70: BENCH FAIL hand-over: a crossing started during a latency-buffer flush

The fourth item is the ``[[crossing]]`` entry of scheme ``reset``, which
listed ``dcap_reset_q`` and ``tcap_reset_q`` as reset controls that clear a
synchronizer. In the RTL both bits enter their capture's bus-clock
``cm_sync`` as data, and only ``rst_n`` clears it. They now have a
``synchroniser`` entry with that reason, and the reset entry holds ``rst_n``
alone (commit ``455b67e``). The crossings check passed with it in every run
below (12 of 12 items, 793 crossings).

2. Testbench
============

The sign-off command takes at most twelve bench runs, and the bench had
twelve, so the cases went into ``slip`` and ``ro_latency``. The model
follows interface 4.1 and 6: an L1A whose crossing reaches the latency
buffer before the earliest possible loss is counted, one after the latest
is ignored, one in between may be either, and a counted L1A's window is
read in full, ``EMPTY`` only at ``LATENCY`` 0 where its last crossing may
come after the loss. An event that is sent is checked exactly, and every
L1A is accounted for as sent, dropped, cleared or ignored.

.. table:: Cases added

   ==========  ================================================================================
   Run         Cases
   ==========  ================================================================================
   slip        ``LATENCY`` 5 with an L1A in every crossing and one extra ``tbus_clk`` edge;
               bursts of 12 L1As lost by either bus early or late at ``LATENCY`` 0 to 20; one
               L1A lost 1 to 5 crossings later by a held bus clock of either bus or a
               ``TRIG_RESET`` write, at ``LATENCY`` 10 to 28 and at 0; the derandomizer full at
               a loss, ``LATENCY`` 0
   ro_latency  ten L1As on consecutive crossings with a write of 19 among them; six L1As on
               every other crossing with a write back to 15; two L1As eight crossings apart
               with a write between them
   ==========  ================================================================================

Each was seen failing on a copy with the readout files of commit
``337a13e`` (runs P2, ``signoff run --only lock,design,bench``), and the
single-L1A cases, which the bench's stop after eight failures hides, in
case files of their own::

    BENCH FAIL slip: event L1 ID 3 (L1A at crossing 6270) is EMPTY, expected its window
    BENCH FAIL slip: event L1 ID 4: L1ID_INVALID = 1, expected 0
    single_trig: event L1 ID 1 (L1A at crossing 9423) is EMPTY, expected its window
    BENCH FAIL ro_latency: event L1 ID 3 (L1A at crossing 6455): byte 14 = 0x08, expected 0x01

On the repaired RTL the bench passes (18 of 18 items, 12 s) and so does
``make handover``. The delays that interface 4.1 now gives were read on the
repaired RTL over every bus phase and ``READ_DELAY`` value of the bench's
runs: 20.2 to 22.0 core cycles from the later beat-0 capture edge to the
``clk_out`` edge that writes the crossing and counts its L1A, and up to
23.7 with ``READ_DELAY`` set.

.. table:: Coverage and mutants on the repaired RTL

   ==========================  ========================  ==========================
   Figure                      Bench before the cases    Bench with the cases
   ==========================  ========================  ==========================
   Lines, branches             99.78%, 99.75%            99.78%, 99.75%
   Mutants caught              25 of 30 (bar failed)     26 of 30
   Mutants caught, control     18 of 20                  20 of 20
   Survivors                   6, 11, 15, 22, 29, 91,    6, 11, 15, 29
                               95
   ==========================  ========================  ==========================

Mutant 22 (``late_empty`` stuck at 0) and 91 (the second flush word valid
at ``LATENCY`` 0) are caught by the loss cases, and 95 (``accept`` stuck at 1
for the queue's L1 ID) by the full derandomizer at a loss. The four left are
those of release 2.0 (the aligner's load gate, and the resets of ``tmaj``,
``tcap_reset_q`` and ``latency_copy2``).

3. Layout runs
==============

Run D1 is ``make signoff`` from a clean clone of commit ``455b67e`` (the
repaired RTL and the crossing entry), with the flow unchanged. The layout
was complete after 16 minutes, and the sign-off command failed on slack and
mutants (the bench then lacked the new cases)::

    FAIL  slack        41 of 42 items passed
          hold/shift/fast_1p32V_m40C: -0.078902 ns (at least 0), dbus_d[2] to u_core/u_dcap/beat_q[8]$_DFF_PP0_/SCD

The routed hold repair had put a buffer ahead of that scan input. Before
it, the pin was driven at a 0.44 ns slew, at which the scan flop's hold
time is -0.183 ns and the slack +0.006 ns. The buffer sharpened the slew to
0.026 ns, the hold time became -0.102 ns, and the slack fell to -0.079 ns
although the path was slower. The repair step times its cells before they
are routed and extracted, so it did not see this, and the flow's extraction
and sign-off's give the same -0.079 ns on the final layout. The flow now
runs the fast corner's two repair steps again after the slow ones (commit
``7c17b2f``). Run D1b repeated the repair on a copy of D1's routed database
with the added steps: the second ``fast:shift`` step found the miss and
added 7 delay cells, and ``signoff run --only slack,electrical`` passed.

.. code-block:: text

    fast:func: worst slack min -0.047 eco_hold: 35 delay cells inserted
    fast:shift: worst slack min -0.134 eco_hold: 142 delay cells inserted
    slow:func: worst slack min 0.097 eco_hold: 0 delay cells inserted
    slow:shift: worst slack min 0.097 eco_hold: 0 delay cells inserted
    fast:func: worst slack min 0.022 eco_hold: 0 delay cells inserted
    fast:shift: worst slack min -0.079 eco_hold: 7 delay cells inserted

Run D2 is ``make signoff`` from a clean clone of commit ``7c17b2f``. Its
layout gave the same repair steps as D1b, and the command failed on the
mutants alone, its bench still lacking the new cases. The document check
failed on the bus plan and the pinout, which were regenerated from D2's
layout (commit ``7c92c50``).

Run D3 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``7c92c50``, with ``build/`` and ``HOME`` empty, on eight cores.

The sign-off command ended in SIGNOFF PASS::

    PASS  crossings    12 of 12 items passed, 61 s
    PASS  slack        42 of 42 items passed, 85 s
    PASS  gatesim      24 of 24 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 1079 s
    PASS  lvs          22 of 22 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the locked limits and passed, and the figures went
to ``runs/signoff.csv``. D3's synthesized netlist and final DEF equal D2's
byte for byte, and its final GDS differs from D2's only in the date fields of
the structure headers. Every project check that ``make signoff`` runs after the
command passed, and make ended with exit 0 after 38 minutes::

    check_floorplan: all passed
    spare_check: PASS 36 clusters, 576 spare cells, worst distance 172 um (sg13g2_buf_2) within 200 um
    scan_flush: PASS 8 chains, 4124 scan flops, 644 cycles at 50 ns
    Verdict: EQUIVALENT (exit 0)
    doc_check: all 2 documents match the database
    pad_em: every supply pad within its limit
    timing_compare: PASS, every class within 25 ps
    views_check: models: PASS

The hand-off views check, which failed on B2's layout in its comparison of
``dbus_clk``'s inputs, passes on this layout. Its comparison was not changed.

.. table:: Run D3 against the baseline B2

   ============================================  =====================  =====================
   Figure                                        B2 (``9bbcc52``)       D3 (``7c92c50``)
   ============================================  =====================  =====================
   Synthesized cells                             19,216                 19,383
   Placed cell area                              497,238 um2            499,294 um2
   Wire length                                   1,750,239 um           1,722,845 um
   Setup, worst (func, slow)                     +0.970 ns              +0.997 ns
   Hold, worst (shift, fast)                     +0.016 ns              +0.019 ns
   Power on the workload                         34.20 mW               34.24 mW
   Core registers' mean clock arrival, slow      2.301 ns               2.422 ns
   Readout registers' mean, slow and fast        2.414, 1.022 ns        2.466, 1.042 ns
   Readout against the core mean, slow and fast  +0.113, +0.006 ns      +0.044, -0.026 ns
   Hold and ECO cells                            578                    658
   Spare clusters, cells, reach                  36, 576, 174 um        36, 576, 172 um
   ============================================  =====================  =====================

The worst setup path runs into the latency buffer's hand-over register
(``hand_slot`` to ``hand_c[28]``), and the worst hold path is a scan path
into a stage slot of the latency buffer (``entry_hits[1][18]`` to
``slot_dhits[0][37]``, ``shift``, fast). The 167 more synthesized cells
come with the repaired readout, whose new registers are the flush steps and
the window's ``LATENCY``. Their count by unit was not compared with B2's.
The hold census counts 658 hold and ECO cells (bus pins
281, test capture 152, SRAM pins 117, no miss 39), 80 more than B2. The core
mean rose by 0.12 ns and the readout mean by 0.05 ns, so the readout
registers now arrive within 0.10 ns of the core mean at both corners. The
core mean stays above the 2.0 ns that plan section 15 works towards.

``make revision-trial`` on D3's layout turned bit 0 of the revision code on
Via1, Metal2, Via2 and Metal3, with 3 nets routed again and 4 nets that
differ from the base, and ``make mask-compare`` found no front-end layer
changed. The picture of the routed die (``make final-picture``) is
``readout_repair_layout.png``.

4. What failed or went unchecked
================================

- An L1A within about five crossings before a loss may be counted or
  ignored by the model, since the interface bounds the loss at the
  readout only by its cause. A chip that ignored all of them would pass.
  Every event that is sent is checked exactly. The latest loss after a
  slip that the new cases allow (beat 0 of the sixth crossing after it) is
  the model's bound, not the interface's.
- At ``LATENCY`` 0 the bench cannot fix whether the window's last crossing
  came before the loss, so ``EMPTY`` and full events both pass there.
- Not run: the ``LATENCY`` an L1A keeps across a dropped or ignored L1A, a
  readout reset or a loss; the exact edge at which a new ``LATENCY`` first
  applies (the cases keep a crossing from the write's effect); a frame whose
  last read meets a flush (review row W5); an L1A in the BCR crossing that
  pairs again after a ``DFRAME`` (row W4). The new cases ran on the RTL and
  in the sign-off command's gate simulation only.
