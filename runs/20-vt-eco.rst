Threshold-voltage ECO on the routed database: runs r19 and r19rec
=================================================================

Run r18 (record *Closure run r18*) missed setup at SS by 15.8 ps on 17 endpoints, from the copies of
``u_ll_tx.send_slot`` to ``ll_data``, and hold by 7.4 ps at SS, 2.4 ps at TT and 3.8 ps at FF on scan
inputs. Every ECO tried on its routed database placed new cells and routed again, and each lost more
than it gained: the full reroute made setup -114.0 ps, and the incremental routes of the changed nets
left 535 to 1,649 router violations. So the ECO stage passed the routed database through.

Cause and repair
----------------

The worst setup paths were built of RVT cells: on the path from ``send_slot_copy[0]`` of lane 5 to
``ll_data[140]``, eleven of the twelve cells after the flop were RVT, among them three placement
buffers of 100 to 130 ps each. The hold misses were flop-to-scan-input paths with no cell between,
launched by LVT flops whose capture flops the tree clocks up to 92 ps later (for example leaf 81
against leaf 76, behind ``max_length10466``).

The kit's LVT and RVT cells of one name differ only in the implant layers of their LEF (the outline,
pins and blockages are equal; compared for ``SDFHx1``, ``BUFx12f`` and ``NAND2x1``), so a swap between
the two flavors moves no cell and changes no wire, the clock nets included. ``flow/eco_vt.tcl`` does
that on the route stage's extracted wires:

* setup: every combinational cell that is not on a clock net, on each path end within 8 ps at SS,
  goes from RVT to LVT, a round at a time;
* hold: on each path end within 4 ps at SS or FF, the launching flop and then the gates of the path
  go from LVT to RVT one at a time; a swap stays only if the endpoint's hold slack rises, the setup
  slack through the cell stays at 8 ps or more and the cell's own inputs keep their hold slack;
* no cell of the clock tree and no clock gate is swapped (a first trial swapped ``delaybuf_23_clk``
  and ``clkbuf_1_1__f_u_ghash_acc.mac_clk_clone3``, which lie on paths to clock-gate enables; such
  cells are now left out).

The stage writes the database before any extraction in its session, as before, and lists the swaps
in ``build/flow/eco/vt_swaps.txt``. SLVT is not used, so the GDS stream, the views and the gate-level
models need no third flavor.

``make eco`` on run r18's routed database (commit 723917f, 14 threads, 240 s)::

   eco: before, setup WNS slow -15.8 ps, hold WNS slow -7.4, fast -3.8 ps
   eco vt: setup round 0, 34 path ends within 8 ps, 179 cells to LVT, setup WNS 2.7 ps
   eco vt: setup round 1, 1 path ends within 8 ps, 0 cells to LVT, setup WNS 2.7 ps
   eco vt: hold round 0, 67 path ends within 4 ps, 64 cells to RVT, 2 left; hold WNS slow 11.5, fast 2.4 ps
   eco vt: hold round 1, 2 path ends within 4 ps, 1 cells to RVT, 1 left; hold WNS slow 11.5, fast 3.7 ps
   eco vt: hold round 2, 1 path ends within 4 ps, 0 cells to RVT, 1 left; hold WNS slow 11.5, fast 3.7 ps
   eco: 179 cells to LVT, 65 to RVT; setup WNS slow 2.7 ps, hold WNS slow 11.5, fast 3.7 ps
   eco slow: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 11.5 ps      (extracted after writing)
   eco fast: setup WNS 253.0 ps, TNS 0.0 ps, hold WNS 3.7 ps

Two ends stay inside the margins, both with positive slack. The setup end within 8 ps is the path
from ``u_tag_queue.tag_read[0]`` to the enable of the clock gate of ``g_context_entry[3]`` (+2.7 ps),
whose cells are all LVT already; its capture clock gate is clocked 216 ps before the launching flop,
the early gated leaves noted in record 18. The hold end is ``product_odd[17]`` (SI, +3.7 ps at FF),
whose launching flop ``mac_addr[5]`` has too little setup slack to go to RVT.

The same repair run a second time on the stage's own output (scratch script on
``build/flow/eco/idetx.odb`` with its SPEF) swapped nothing::

   eco vt: setup round 0, 1 path ends within 8 ps, 0 cells to LVT, setup WNS 2.7 ps
   eco vt: hold round 0, 1 path ends within 4 ps, 0 cells to RVT, 1 left; hold WNS slow 11.5, fast 3.7 ps

Sign-off run r19
----------------

``make final``, ``make handoff-views`` (views rebuilt and committed, 61a89c4) and
``signoff run signoff/idetx.toml -j 8 --out build/signoff/r19`` on commit 61a89c4::

   FAIL  slack        42 of 43 items passed, 598 s
           fail pending/*: nothing fails under the pending row idetx:slack: remove the row
   SIGNOFF FAIL idetx (not signed off): 26 passed; failed: slack; open: constrained, exceptions, record; not applicable: frozen, antenna, levels, faults

Every slack item passed; the only failure was the stale pending row, which was removed.

========================================  ====================  ====================
figure                                    r18 (routed, no ECO)  r19 (Vt ECO)
========================================  ====================  ====================
setup, func, SS                           -15.8 ps (17)         +2.7 ps
setup, func, TT / FF                      +219.5 / +283.2 ps    +219.5 / +283.2 ps
hold, func and shift, SS                  -7.4 ps (6)           +11.5 ps
hold, func and shift, TT                  -2.4 ps (2)           +7.7 ps
hold, func and shift, FF                  -3.8 ps (5)           +3.7 ps
setup, shift, SS                          +200.6 ps             +202.3 ps
clock slew, TT                            43.4 ps               43.4 ps
port-register skew, SS / TT / FF          37.4 / 26.9 / 22.7    37.4 / 26.9 / 22.7
IR drop VDD / VSS                         2.33% / 2.00%         2.33% / 2.00%
power                                     72.9 mW               73.0 mW
cell area                                 12,402 um2            12,402 um2
DRC, LVS, router violations               0, pass, 0            0, pass, 0
gatesim (sign-off), make gate-sim         24/24, 24/24          24/24, 24/24
========================================  ====================  ====================

``make gate-sim`` (kit cell models, 4 threads) on r19's final netlist: ``gate_cone: PASS``,
``gate_sim: 24 passed, 0 failed``.

Run r19rec
----------

``signoff run signoff/idetx.toml -j 8 --record --out build/signoff/r19rec`` on the same database
(commit 61a89c4, slack row removed) wrote 21 figures to ``runs/signoff.csv``::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row idetx:record: remove the row
           note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL idetx (not signed off): 27 passed; failed: record; open: constrained, exceptions; not applicable: frozen, antenna, levels, faults

The record row was then removed (commit 6d56d45).

Rebuild from a clean checkout: run r20
--------------------------------------

``make signoff`` in a fresh clone of 61a89c4 with an empty ``build/`` (the clone was moved to 6d56d45,
which changes no stage input, before its sign-off step began). The synthesized netlist and the logs
of the floorplan, placement and scan stages equal those of r18's build; the clock stage's log differs
in one line, the wire length after ``optimize_mirroring`` (633,874.1 against 633,874.3 um), and from
there the global route differs (79,050 cells against 79,051; setup TNS -298.9 against -297.4 ps). The
stock tools at a fixed thread count therefore do not repeat exactly. Route and ECO of r20::

   route slow: setup WNS -17.2 ps, TNS -145.4 ps, hold WNS -6.3 ps
   route fast: setup WNS 252.5 ps, TNS 0.0 ps, hold WNS -4.3 ps
   eco: 235 cells to LVT, 95 to RVT; setup WNS slow 1.9 ps, hold WNS slow 8.9, fast 3.5 ps

Sign-off in the same ``make signoff`` (``-j 6``)::

   FAIL  rebuilt      1 of 7 items passed, 7 s
           fail views/idetx_func_SS.lib: 2872 entries differ from build/flow/handoff/idetx_func_SS.lib: idetx/aes_ks_ready/capacitance (2.6161 against 2.6796), ...
   FAIL  electrical   11 of 13 items passed, 696 s
           fail slew/func/FF: 1 pins over; worst u_lane_odd.u_stage1_gate.u_icg_clone63/SE 0.3205 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst u_lane_odd.u_stage1_gate.u_icg_clone63/SE 0.3205 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 699 s
   SIGNOFF FAIL idetx (not signed off): 26 passed; failed: electrical, rebuilt; open: constrained, exceptions; not applicable: frozen, antenna, levels, faults

Every slack item passed (setup +1.9 ps at SS; hold +8.9, +7.1 and +3.5 ps at SS, TT and FF), and
``record`` passed against r19rec's figures (setup slack 1.9 against 2.7 ps, within 20 ps). Two causes:

* ``rebuilt``: the committed Liberty models were r19's, and r20's routes give other port capacitances
  and arcs (2.6161 against 2.6796 fF on ``aes_ks_ready``). The committed views can match only the
  build that wrote them.
* ``electrical``: the scan-enable net from ``wire10386`` (BUFx24, RVT) to 38 clock-gate SE pins came
  out longer than in r18, and its last pin reached 320.5 ps at FF (the flow's own report read
  320.52 ps). The ECO had judged timing alone. It now also lists every pin within 10 ps of the slew
  limit and swaps the drivers to LVT first (commit 428f62d). On r20's routed database::

     eco vt: slew, driver wire10386 to LVT
     eco vt: slew, 12 pins within 10 ps of 320 ps, 1 drivers to LVT; then 10 pins, worst 319.4 ps at u_lane_odd.u_stage1_gate.u_icg_clone63/SE

  The wire, not the driver, sets most of that slew, so the margin left is 0.6 ps. A wider margin
  needs the net buffered before routing (``repair_design`` with a slew margin at global route), which
  changes every stage from there on and was not run.

The project's checks of that ``make signoff`` were stopped during the scan shift, since the ECO had
changed; ``check-floorplan``, and of the own checks ``slvt``, ``hold_buffers``, ``overflow``,
``utilization``, ``clock`` and ``four_state``, had passed by then. ``check-views`` and ``gate-sim``
did not run.

Run r21: the clean build after the slew-aware ECO
-------------------------------------------------

In the same build as r20 (stages up to the route unchanged), ``make handoff-views`` at 428f62d ran the
new ECO, the final stage and the views; the views were committed (717f297), and ``make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at 717f297 found every stage up to date and ran sign-off and
the project's checks::

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  electrical   13 of 13 items passed, 604 s
   PASS  slack        42 of 42 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 2242 s
   PASS  sdc          23 of 23 items passed, 2244 s
   OPEN  constrained  17 of 19 items passed, 2242 s
   OPEN  exceptions   2 of 3 items passed, 2242 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idetx (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, levels, faults, record

======================================  ============================  ============================
figure                                  r19                           r21
======================================  ============================  ============================
setup, func, SS / TT / FF               +2.7 / +219.5 / +283.2 ps     +1.9 / +210.0 / +271.4 ps
hold, func and shift, SS / TT / FF      +11.5 / +7.7 / +3.7 ps        +8.9 / +7.1 / +3.5 ps
setup, shift, SS                        +202.3 ps                     +204.6 ps
worst data slew, FF (limit 320 ps)      289.7 ps                          319.4 ps
clock slew, TT                          43.4 ps                       48.6 ps
port-register skew, SS / TT / FF        37.4 / 26.9 / 22.7 ps         37.5 / 28.1 / 23.3 ps
IR drop VDD / VSS                       2.33% / 2.00%                 2.34% / 2.01%
power                                   73.0 mW                       73.0 mW
placed cells                            79,051                        79,050
DRC, LVS, router violations             0, pass, 0                    0, pass, 0
======================================  ============================  ============================

``runs/signoff.csv`` holds r21's figures (setup slack 0.001878 ns, hold slack 0.003542 ns, power
72.95 mW, wire length 709,006 um).

The project's checks of the same ``make signoff`` passed on r21's database: ``check-floorplan``; the
own checks ``slvt`` (0%), ``hold_buffers`` (6,851 cells, 5.64%), ``overflow`` (0, 18.83%),
``utilization`` (50.97%), ``clock``, ``four_state`` and ``scan_shift`` (16 chains, longest 842
flops); ``check-views`` (0 problems in 6 models); and ``make gate-sim`` (``gate_cone: PASS``,
``gate_sim: 24 passed, 0 failed``).

Scan-port constraints: a third SDC
----------------------------------

The locked limits give ``scan_in`` and ``scan_out`` a budget only in shift mode. Run r16eco gave them
500 ps budgets in func mode, and sdc failed ("no [[timing.port]] gives input_ns"); runs r18 to r21 cut
them with false paths in func mode, and constrained and exceptions failed. A third SDC, with neither
budgets nor false paths on the scan ports in func mode (a trial copy of ``constraints/func.sdc``, not
committed), was judged on r21's build by ``signoff run signoff/idetx.toml --only
sdc,constrained,exceptions -j 4``::

   FAIL  exceptions   3 of 4 items passed, 1984 s
           fail pending/*: nothing fails under the pending row idetx:exceptions: remove the row
   OPEN  constrained  17 of 19 items passed, 1984 s
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   PASS  sdc          23 of 23 items passed, 1986 s

So no functional SDC passes sdc, constrained and exceptions together under the locked limits. The
third SDC leaves constrained alone open; it was not committed, since ``constraints/func.sdc`` is an
input of every stage from the floorplan on and the change would need a whole run before a release
could name it, and since the false paths state the exemption as asked.
