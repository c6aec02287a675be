.. ---------------------------------------------------------------------------
.. runs.rst : table of the layout runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each layout run that decided something is listed below, with its record.
Slack is the flow's own, with both corners loaded, unless the stage names
sign-off, whose slack is the worst of every mode and corner. Hold is at the fast corner. Overflow counts global-route gcell edges
over capacity, and DRC counts the detailed router's markers. Area is the
standard-cell area without fill, or the design area with the SRAMs where
marked.

=====  =========================  ===============  ==========  ========  ==========  ========  =====  ====================
Run    Change                     Stage reached    WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC    Area
=====  =========================  ===============  ==========  ========  ==========  ========  =====  ====================
P3     first placement            placement        +0.91       0         -0.73       0         -      375,085 um2
C1     stock clock tree           clock tree       -0.016      -0.09     -3.679      -         -      -
C2     designed clock tree        clock tree       +0.094      0         +0.098      -         -      -
G1     tracks on the cell grid    global route     -           -         -           77        -      -
G2     platform tracks, M2 0.6    global route     -           -         -           1         -      -
R1     routed, no scan            sign-off timing  +0.545      0         +0.065      1         0      -
F1     routed with scan           full sign-off    +0.262      0         -0.021      1         0      1,534,847 um2 (all)
F2     F1, divider hold cell,     sign-off timing  +0.323      0         +0.033      2         0      -
       ports on Metal5            and routing
F3     F2 rebuilt from synthesis  full sign-off    +0.323      0         +0.033      2         0      -
       through GDS
F4     F3 with the new fill       full sign-off    +0.323      0         +0.033      2         0      496,374 um2 (cells)
F5     F4, fill at SRAM edges     full sign-off    +0.323      0         +0.033      2         0      496,374 um2 (cells)
       and device pattern
H1     balanced clock root,       sign-off timing  +0.906      0         -0.791      -         0      -
       repair one corner a
       session
H2     delay behind rst_n and     sign-off timing  +0.587      0         -0.199      -         0      -
       scan_en, slow hold
H3     RC-corner capacitance      sign-off timing  +0.882      0         -0.219      -         0      -
H4     routed hold ECO            sign-off timing  +0.882      0         +0.017      -         0      -
                                  and checks
H5     bus pins delayed           clock tree       -1.501      -         -           -         -      -
H6     divider clock delay        sign-off timing  +0.767      0         +0.020      -         0      -
                                  and clocks
F6     H6 rebuilt from a clean    full sign-off    +0.767      0         +0.020      -         0      467,204 um2 (cells)
       checkout at 5fddc67
V1     release 1.0, clean         full sign-off,   +0.767      0         +0.020      -         0      467,204 um2 (cells)
       checkout at 37cf606        release form
S1     spare clusters, one row    sign-off timing  +0.205      0         +0.018      -         0      -
       each, 190 um Manhattan
S2     packed clusters, straight  spare check      -           -         -           -         0      -
       line, pad points
S3     clusters on bins of cells  partial          +0.552      0         +0.016      -         0      -
                                  sign-off
S4     clusters on free sites     spare check      -           -         -           -         0      -
S5     every free site covered    sign-off timing  +0.670      0         +0.016      -         0      -
                                  and spare check
S6     S5, spare flop clocks      partial          +0.645      0         +0.018      -         0      -
       tied (not adopted)         sign-off
F7     S5 rebuilt from a clean    full sign-off    +0.670      0         +0.016      -         0      480,041 um2 (cells)
       checkout at 1d5d4a4
V2     release 1.1, clean         full sign-off,   +0.670      0         +0.016      -         0      480,041 um2 (cells)
       checkout at c1dd268        release form
M1     metal revision, first      partial          -           -         -           -         0      480,041 um2 (cells)
       patch (ro_busy inverted)   sign-off
M2     metal revision, patch      full sign-off    +0.670      0         +0.016      -         0      480,041 um2 (cells)
       of plan 14.5
F8     M2 rebuilt from a clean    full sign-off    +0.670       0         +0.016       -         0      480,041 um2 (cells)
       checkout at 80b572c
V3     release 1.2, clean         full sign-off,   +0.670       0         +0.016       -         0      480,041 um2 (cells)
       checkout at 80b572c        release form
T1     2.0: gates with trees of   clock tree       -           -         -           -         -      -
       their own, taps moved up
T2     T1, readout skew on        clock tree       -           -         -           -         -      -
       purpose limited to 0.2 ns
T3     gate copies at the         clock tree       -           -         -           -         -      -
       leaves, free registers
       delayed
T4     T3, readout root amid its  clock tree       -           -         -           -         -      -
       sinks
T5     T4 without free-register   clock tree       +0.429      0         +0.050      -         -      -
       delays, reset trees held
F9     release 2.0 from the work  full sign-off    +1.133      0         +0.017       -         0      498,526 um2 (cells)
       tree, record form
F10    F9 rebuilt from a clean    full sign-off    +1.133      0         +0.017       -         0      498,526 um2 (cells)
       checkout at 6f8f23b
V4     release 2.0, clean         full sign-off,   +1.133      0         +0.017       -         0      498,526 um2 (cells)
       checkout at 88abc50        release form
V5     release 2.0, clean         full sign-off,   +1.133      0         +0.017       -         0      498,526 um2 (cells)
       checkout at 3b42cd5        release form
F11    release 2.1 (patch of      full sign-off    +1.133      0         +0.017       -         0      498,526 um2 (cells)
       2.0) from the work tree,
       record form
V6     releases 2.0 and 2.1,      full sign-off,   +1.133      0         +0.017       -         0      498,526 um2 (cells)
       clean checkout at          release form,
       bb2ab38                    both
B1     base layer set 2 (2.1      full sign-off,   +0.970      0         +0.016       -         0      497,238 um2 (cells)
       folded in), clean          record form
       checkout at c8bcb07
B2     B1 with the final bench,   full sign-off,   +0.970      0         +0.016       -         0      497,238 um2 (cells)
       clean checkout at          record form
       9bbcc52, the baseline
D1     readout repaired, clean    full sign-off    +0.997      0         -0.079      -         0      499,236 um2 (cells)
       checkout at 455b67e
D1b    D1's routed database,      sign-off timing  +0.997      0         +0.019      -         0      -
       fast repair run twice
D2     D1b's flow, clean          full sign-off    +0.997      0         +0.019      -         0      499,294 um2 (cells)
       checkout at 7c17b2f
D3     D2 with the new bench      full sign-off,   +0.997      0         +0.019      -         0      499,294 um2 (cells)
       cases, clean checkout      record form
       at 7c92c50
K1     D3's placement, divider's  clock report     -           -         -           -         -      -
       delay cell out, flow's
       estimate
K2     D3's placement, clock      flow timing      +1.237      0         +0.020      -         -      -
       stage of 0f02dcc
K3     clean checkout at          flow timing      +1.237      0         +0.020      -         -      -
       e125ac2
K4     K3's flow and bus plan,    full sign-off,   +1.237      0         +0.020      -         0      498,530 um2 (cells)
       clean checkout at          record form
       0bf15ec
=====  =========================  ===============  ==========  ========  ==========  ========  =====  ====================

The records are:

- P3: first placement (``first_placement.rst``).
- C1, C2: clock tree (``clock_tree.rst``).
- G1, G2, R1, F1, F2: first route and sign-off (``first_route.rst``).
- F3: second whole sign-off (``second_signoff.rst``).
- F4, F5: density fill and the sign-off runs of F3's layout (``fill_signoff.rst``).
- H1 to H6: hold repair, the balanced clock root and the flow's timing
  (``hold_closure.rst``, ``clock_tree.rst``).
- F6, V1: the clean rebuild and whole sign-off run of H6's layout, and the
  release run (``closure_signoff.rst``).
- S1 to S5, F7, V2: spare cells, the timer setting, and the sign-off and
  release runs of release 1.1 (``release_1_1.rst``).
- M1, M2, F8, V3: the metal revision of release 1.2, its sign-off run, and
  its clean record and release runs (``release_1_2.rst``).
- T1 to T5, F9, F10, V4, V5: the clock trees, sign-off runs and release runs of
  release 2.0 (``release_2_0.rst``).
- F11, V6: the record and release runs of release 2.1, the metal revision of
  release 2.0 (``release_2_1.rst``).
- B1, B2, P1: base layer set 2, its baseline runs and the planted-fault runs of
  its testbench (``base_2.rst``).
- D1, D1b, D2, D3, P2: the readout repair, its layout and sign-off runs, and
  the runs of its testbench cases on the readout before the repair
  (``readout_repair.rst``).
- K1 to K4: the core clock balance, its layout runs and its record run
  (``core_clock.rst``).
