Release 2.1: credit count and descriptor row copy, runs r31 and r31b
====================================================================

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
--------------------------------------------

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

What was not done: the power report at rest on r31b's database was started after the sign-off and had
not finished its gate-level bench build when this record was written, so release 2.1's power at rest is
not measured. Release 2.1 was not built from an empty ``build/`` in one command at its final
commit, and no twin build was compared. The stages to the recovery are run r31's, built from empty at
486bf25 with the same stage inputs.
