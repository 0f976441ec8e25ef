Release 2.1: credit count and descriptor row copy, runs r31 to r32b
===================================================================

Release 2.1 mends two faults of release 2.0 at the link-layer output, found against *idetx interface*
(Link layer, and Requests that meet):

* A credit was tested one cycle after its pin cycle, against an outstanding count that already held the
  beats on ``ll_valid`` in that cycle and the next. A credit in the cycle of the first beat after idle, or
  the cycle before it, was therefore counted although the count at the pins was zero, and the block sent
  one beat more than CREDIT_LIMIT (two beats against a limit of 1). ``idetx_ll_tx`` now leaves those two
  beats out of the zero test, from registered copies of ``send``.
* A descriptor still in the even staging register as its partner's row was written could be served
  neither from staging (its row was no longer the one being staged) nor from the row buffer, and was
  fetched from the macro, which left the reader's two-entry register empty for a cycle: one idle output
  cycle between back-to-back TLPs. ``idetx_descq`` now copies the row that the buffer would fetch next
  from the staging registers in the cycle that writes it.

The unit benches ``ll_credit_tb`` and ``descq_tb`` fail on release 2.0's units (9,642 and 1,369 failed
checks) and pass on the mended ones. The unit bench ``back_tb`` returned a credit in the cycle of the
beat it answered, which the interface does not count when nothing else is outstanding, and stalled with
the mended count; it now returns credit for beats received before the cycle. The proof
``descq_equiv`` compares against release 1.4's unit with the same row copy applied
(``tests/formal/release_1_4/descq_row_copy.patch``), so that it still isolates the SRAM clock gate;
against the unpatched reference it fails, as it must. Sign-off's bench, coverage and mutants pass on
the new RTL with the same three surviving mutants (23, 95, 101).

Every tool run of the flow now writes its temporary files in an emptied folder of its own under
``build/`` (``flow/stage.sh``, ``flow/handoff.sh`` and the Makefile), so that no file left in the system's
temporary folder by another build can reach the views.

Run r31: every stage from an empty ``build/``
---------------------------------------------

A clean clone of 486bf25 and ``make signoff SIGNOFF_CORES=6``, with the Makefile's thread counts::

   synth: done in 120 s
   place: done in 746 s
   clock: done in 746 s
   groute: done in 1075 s
   route: done in 2890 s
   recover: done in 809 s
   eco: done in 426 s

Synthesis gave 65,185 cells (release 2.0: 63,882). The stages' timing::

   place slow: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS 42.8 ps
   clock slow: setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 15.8 ps
   groute slow: setup WNS -51.3 ps, TNS -231.4 ps, hold WNS 28.3 ps
   groute fast: setup WNS 231.1 ps, TNS 0.0 ps, hold WNS -2.7 ps
   route slow: setup WNS -44.4 ps, TNS -339.7 ps, hold WNS 25.9 ps
   recover: 8261 cells to RVT (other 5062 hold 2742 flop 457), ...; setup WNS slow 10.0 ps, hold WNS slow 25.8, fast -2.3 ps
   eco vt: hold at u_txbuf.u_txb2.u_ram/wd_in[10] from -2.3 to -0.9 ps, clock leaf clkbuf_1_1__f_u_txbuf.g_queue[2].g_entry[3].entry_clock to RVT
   eco: 0 cells to LVT, 1 to RVT; setup WNS slow 10.0 ps, hold WNS slow 25.8, fast -0.9 ps

Global route had no overflow (19.57% usage). Sign-off of r31 ended SIGNOFF FAIL on three checks:
``rebuilt`` (the committed views were release 2.0's), ``record`` (``synth_cells`` 65,185 and
``excepted_endpoints`` 2,078 against release 2.0's record) and ``slack``, hold at FF in both modes::

   hold/func/FF: -0.000893 ns (at least 0), u_txbuf.g_queue[2].g_entry[0].entry_word[10]$_DFF_P_/QN to u_txbuf.u_txb2.u_ram/wd_in[10]; 1 of 26932 endpoints miss

Every other check passed, and the project's SRAM path check failed on the same pin (-0.9 ps against
its 4 ps margin). The ECO's timing agreed with sign-off's to the picosecond.

Why no swap could mend it
-------------------------

Four flops of one transmit-buffer queue row reach ``wd_in[10]`` through one mux and one buffer, and the
path was RVT from end to end::

   u_txbuf.g_queue[2].g_entry[0].entry_word[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   38.08
   _068528_/Y (OAI22x1_ASAP7_75t_R)   11.39
   _068529_/Y (OA21x2_ASAP7_75t_R)   15.58
   _068530_/Y (AO21x1_ASAP7_75t_R)    9.90
   place5834/Y (BUFx5_ASAP7_75t_R)   16.91
   u_txbuf.u_txb2.u_ram/wd_in[10] (fakeram_256x128)   library hold time 50.00

The leaf swap of the ECO lifts one launching clock; in a trial session, the buffer above the leaf of
``g_entry[0]`` in RVT gave +0.9 ps, after which a path from another entry of the row limited the pin at
-0.03 ps, and the row's clock gate in RVT took setup at SS from +10.0 to -22.1 ps. Clocking the macro
earlier was not tried: it would take from the SRAM inputs' setup, +10.4 ps at SS, against the ECO's 10
ps margin.

Run r31b: a delay cell in the ECO
---------------------------------

Commit f2f8e63 adds ``flow/eco_hold.tcl`` to the ECO: an end still under the hold margin after every swap
gets a delay cell in front of its pin (HB1xp67 grown to HB4xp67 until the end clears the margin, short
of the setup margin), placed with every other cell locked; the nets that it cuts lose their wires and
are routed again, globally and in detail, and the rows are filled again. The stages to the recovery were
up to date, so ``make handoff-views`` on r31's build ran the ECO, final stage and views again::

   eco hold: u_txbuf.u_txb2.u_ram/wd_in[10] from -0.9 to 12.9 ps by HB1xp67_ASAP7_75t_L eco_hold015504, setup 66.0 ps
   eco hold: u_txbuf.u_txb2.u_ram/wd_in[25] from 2.7 to 16.6 ps by HB1xp67_ASAP7_75t_L eco_hold115505, setup 62.1 ps
   [INFO GRT-0009] rerouting 4 nets.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 2 delay cells; setup WNS slow 10.0 ps, hold WNS slow 25.8, fast 6.3 ps

The detailed route kept every other wire and took 25 minutes, 9 of them in pin access; the ECO stage
took 33 minutes in all. The new worst hold end at FF, +6.3 ps, is over the ECO's 6 ps margin.

The views of r31b's final database (six timing models; the abstract is equal to release 2.0's) are
committed at fe6a5d1. On a clean checkout of fe6a5d1 in r31b's build, where every stage was up to date,
``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` ran the sign-off, and ``make -j2 own-checks
gate-sim`` ran beside it; ``make`` was stopped after the sign-off, and ``check-floorplan``,
``check-views`` and ``power-report`` were run on their own::

   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: PASS (9)
   gate_sim: 24 passed, 0 failed

Figures of r31b: setup at SS +10.0 ps, TT +161.0, FF +239.4; hold at SS +25.8, TT +15.7, FF +6.3 (a
spare flop's scan-in pin) in both modes; shift setup +174.4 ps; ``power_mw`` 64.45 mW, leakage 1.380
mW; port skew 21.2 ps, clock slew at TT 57.1 ps; IR drop 1.89% (11.9 mV); 78,018 cells, 12,391 um2,
50.9%; wire 738,837 um. The SRAM path check gives +10.4 ps of setup (``u_txb0`` and ``u_txb2`` wd_in),
+6.3 ps of hold (``u_txb0`` wd_in) and +26.9 ps on the gate enables (``runs/macro_paths_2.1.txt``).
``runs/signoff.csv`` is this run's record, and ``eco/base_hashes.txt`` holds r31b's stage hashes for
later metal-only changes.

The power report at rest on r31b's database was started after the sign-off and did not finish; release
2.1's power at rest is run r32b's (below). The stages to the recovery of r31b are run r31's, built
from empty at 486bf25.

Run r32: every stage of ef7376a from an empty ``build/``
--------------------------------------------------------

A clean clone of ef7376a, an empty ``build/`` and ``make signoff SIGNOFF_CORES=14
SIGNOFF_ARGS=--record``::

   synth: done in 170 s
   floorplan: done in 151 s
   place: done in 800 s
   scan: done in 101 s
   clock: done in 955 s
   groute: done in 1204 s
   route: done in 3012 s
   recover: done in 879 s
   eco: failed

The stage inputs to the recovery equal run r31's (486bf25). ``scripts/stage_hashes.sh`` against
``eco/base_hashes.txt`` (r31b's) gave synthesis, floorplan, placement and scan equal, and the clock
stage different. The clock stage's unmirrored database (``build/flow/clock/unmirrored.odb``) is equal in
both builds; ``optimize_mirroring``, in a session of its own at 8 threads, mirrored 23,548 cells in r31
and 23,549 in r32, and ``scripts/def_diff.py`` finds one cell (``_071457_``, a NOR2x1) placed N in one
and FN in the other. In trial sessions on r32's unmirrored database (load, ``optimize_mirroring``,
``write_def``), four at 8 threads, run side by side while r32 routed, gave r31's result, and three at
one thread gave r32's, placement for placement. From there the builds part::

   groute slow: setup WNS -62.1 ps, TNS -265.8 ps, hold WNS 29.7 ps     (r31: -51.3, -231.4)
   route slow: setup WNS -38.1 ps, TNS -193.7 ps, hold WNS 23.1 ps      (r31: -44.4, -339.7)
   recover: 8208 cells to RVT (other 5064 hold 2716 flop 428); setup WNS slow 10.1 ps, hold WNS slow 25.6, fast -1.8 ps

The ECO's swaps left five hold ends under its 6 ps margin at FF (``u_txb2`` wd_in[10] at -0.9 ps after
one leaf swap, ``u_txb3`` wd_in[43] +1.0, ``u_txb2`` wd_in[25] +2.7, ``spare_8_flop0/SI`` +3.5,
``u_txb2`` wd_in[9] +4.5). Its delay-cell step placed three cells and stopped on the fourth::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'spare_8_flop0/SI'

Spare cells are dont_touch (``flow/spares.tcl``), and insert_buffer refuses a load pin of a dont_touch
instance. In a trial session on r32's recovered database the insertion failed the same way, and
succeeded with the instance's flag cleared for the call and set again after it; commit 3c4d8ad does
that in ``flow/eco_hold.tcl``.

Run r32b: the ECO onward at 3c4d8ad on run r32's build
------------------------------------------------------

A clean checkout of 3c4d8ad in r32's build and the same command: every stage to the recovery was up to
date, and the ECO, final stage and views ran again::

   eco hold: u_txbuf.u_txb2.u_ram/wd_in[10] from -0.9 to 13.0 ps by HB1xp67_ASAP7_75t_L eco_hold015503, setup 55.1 ps
   eco hold: u_txbuf.u_txb3.u_ram/wd_in[43] from 1.0 to 13.3 ps by HB1xp67_ASAP7_75t_L eco_hold115504, setup 145.4 ps
   eco hold: u_txbuf.u_txb2.u_ram/wd_in[25] from 2.7 to 16.5 ps by HB1xp67_ASAP7_75t_L eco_hold215505, setup 60.4 ps
   eco hold: spare_8_flop0/SI from 3.5 to 9.1 ps by HB1xp67_ASAP7_75t_L eco_hold315506, setup 733.7 ps
   eco hold: u_txbuf.u_txb2.u_ram/wd_in[9] from 4.9 to 13.6 ps by HB1xp67_ASAP7_75t_L eco_hold415507, setup 51.3 ps
   [INFO GRT-0009] rerouting 10 nets.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 5 delay cells; setup WNS slow 10.1 ps, hold WNS slow 25.6, fast 6.0 ps
   eco: done in 1664 s
   final: done in 74 s
   handoff: done in 498 s

The sign-off of that run failed ``rebuilt`` (the committed views were r31b's: 3,294 entries of the SS
model differ, for instance the clock-to-output of ``aes_h_ready`` 632.0 against 640.1 ps), and was
stopped there. The six new timing models were committed (2167b86; the abstract is equal byte for byte),
and the same command on a clean checkout of 2167b86 in the same build, where every stage and the views
were up to date, ran the whole sign-off and then the project's checks::

   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: PASS (9)
   gate_sim: 24 passed, 0 failed
   PASS target: power at rest 7.500 mW, target 10.791 mW

Figures of r32b: setup at SS +10.1 ps (``u_tl_rx.has_data`` to a clone of the cipher's beat gate
enable), TT +167.5, FF +242.7; hold at SS +25.6, TT +15.8, FF +6.0 (``u_txb0`` wd_in[47]) in both
modes; shift setup +185.6 ps; ``power_mw`` 64.46 mW, leakage 1.381 mW; port skew 21.2 ps, clock slew at
TT 52.6 ps; IR drop 1.89% (11.9 mV); 78,020 cells, 12,391 um2, 50.9%; wire 738,792 um, 845,110 vias. The
SRAM path check gives +12.1 ps of setup (``u_txb3`` wd_in), +6.0 ps of hold (``u_txb0`` wd_in) and
+23.8 ps on the gate enables (``u_txb1``), in ``runs/macro_paths_2.1.txt``. Spares are 1.60% of the
cell area in 124 groups, farthest 38.2 um; hold cells 2.36% (2,862). ``runs/signoff.csv`` is this run's
record, and ``eco/base_hashes.txt`` holds r32b's stage hashes.

Wires that the ECO moved: ``scripts/def_diff.py`` on DEF files of the recovered and the ECO database
(``runs/eco_wires_2.1.txt``) finds, in r32b, the five new nets and the five nets that the delay cells cut
changed, and no other net; in r31b, two and two. No instance moved. About 46,000 filler cells changed
flavor (mostly LVT to RVT), since the ECO fills the rows again after the recovery's swaps, and one
BUFx12 went to RVT by the ECO's leaf swap.

What was not done: release 2.1's layout is built from empty up to the recovery (r32, at stage inputs
that 3c4d8ad keeps), and from the ECO on at 3c4d8ad on that build; no build of 2167b86 from empty in one
command and no twin build of r32b were made. The mirroring at one thread was not put into the flow,
since it changes the clock stage and every stage after it.
