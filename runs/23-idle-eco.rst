STATUS.IDLE as a metal-only change: held wires, then routing in the database
============================================================================

``make idle-eco`` connects spare cells of the release 1.3 base to the logic that
``eco/idle_change.tcl`` describes and routes the nets whose pins changed. It was developed on a copy
of release 1.2's final database (run r23) with six spare groups added by a scratch script, before the
base of release 1.3 was built, and then run on that base. Up to run 23c the stage routed the change in
a scratch session with every other wire held; sign-off found spacing violations against the held wires
(section Held wires and the rule check), and from run 23d it routes in the database (section Routing
in the database). Runs up to 23c used 4 threads, run 23d 12.

The copy's groups hold the mix of the base (two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an
``AOI21x1``, an ``OAI21x1``, an ``AO22x1``, an ``XOR2x1``, a ``BUFx2``, a ``BUFx4``, an ``SDFHx1`` on a
``clk`` leaf and a ``TIELOx1``; two groups with a second ``SDFHx1`` on ``pclk``), 86 cells in all. The
scratch script took out the fill, legalized the spares alone (at most 2.6 um of displacement), filled
again and routed the tie and clock nets. Its flops are not on the chains, and its groups stand 40 to
65 um apart, against bins of 16.2 um in the base.

Detailed routing in the session of the change
---------------------------------------------

The copy's new nets were routed as the stock ECO round does it: ``global_route -start_incremental``,
the edits, ``odb::dbWire_destroy`` on each changed net, ``-end_incremental`` and ``detailed_route``. The
router took 14.5 minutes for pin access of all 80,892 instances, assigned tracks to every net of the
block and ran its first iteration over the whole die::

   [INFO DRT-0184] Done with 328149 vertical wires in 10 frboxes and 242622 horizontal wires in 7 frboxes.
   [INFO DRT-0199]   Number of violations = 124.      (iteration 0, 15 minutes)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 3, 50 minutes in all)

A comparison of every net's wire data before and after showed 33 nets outside the change with other
wires, among them the clock net ``clknet_1_0__leaf_u_lane_even.stage1_clk_clone12``. The router thus
moves neighbours and clock wires in such a session, so the change is routed another way.

Held wires
----------

``flow/idle_eco.tcl`` applies the change to the database, takes off the changed nets' wires and
writes the patched design as DEF. ``flow/spare_route.tcl`` reads that DEF in a session of its own,
turns every other net into a special net whose wire shapes become special wires, and routes the
changed nets around them. The stage then rebuilds only those nets' wires from the routed DEF with the
database's wire encoder, so every other net keeps its wire data exactly. The rebuild was checked on
507 nets of the release 1.2 database (a clock net among them): taken off and rebuilt from that
database's own DEF, each had the same wire data as before.

On the copy, the first route of the change ended with two shorts that the router could not remove in
64 iterations (50 minutes)::

   violation type: Short
       srcs: net:_038500_ net:idle_expect_first
       bbox = (99.6480, 146.2760) - (99.6660, 146.3820) on Layer M3

Each lies on the output pin of a spare gate, which no net reached in the base, under a neighbour's
wire. The stage now stops a route after 20 iterations and routes again with the held neighbours that
the violations name, for at most three attempts.

Release 1.3
-----------

The stage on the final database of release 1.3 (commit c4bbae4, 119 spare groups), with the change
of ``eco/idle_change.tcl``::

   idle: 16 spare gates, 1 moved pins
   idle: 44 nets changed their pins
   idle: attempt 0, eco: 2 held neighbours in violations: _026516_ _039833_      (463 s)
   idle: attempt 1, [INFO DRT-0199]   Number of violations = 0.                    (507 s)
   idle: 44 nets with changed pins and 2 neighbours routed again, no other wire changed

Both shorts of the first attempt lay on M2 at the output of ``spare_64_nor20``. The gates took spares
0.6 to 15.3 um from the centre of their pins. Wire of the 46 rerouted nets, in um (vias as counts):

=====  ======  ======  =======
layer  before  after   change
=====  ======  ======  =======
M2     76.5    246.9   +170.4
M3     106.4   324.4   +218.1
M4     69.3    215.0   +145.7
M5     0.3     28.6    +28.2
M6     0.0     89.6    +89.6
M7     0.0     0.6     +0.6
vias   661     1316    +655
=====  ======  ======  =======

Timing in the flow's way (``report_corners``) barely moves, and the new path into ``reg_rdata[2]``
has room at both corners:

=====================  =======  ======
ps                     base     change
=====================  =======  ======
setup WNS, SS          +12.0    +11.9
hold WNS, SS           +17.6    +17.6
setup WNS, FF          +253.4   +253.3
hold WNS, FF           +5.5     +5.5
into reg_rdata[2], SS  ..       +282.3 setup
into reg_rdata[2], FF  ..       +75.1 hold
=====================  =======  ======

With case analysis in shift mode the change ends at +193.5 ps of setup and +26.7 ps of hold at SS,
+582.6 and +6.1 ps at FF, with no slew or capacitance violation in either mode. The stage itself
stopped at its last step, the report of the moved pin's paths in shift mode, where no path reaches
``D``. The script was changed since, and the stage was not run again whole before this record.

The copy of release 1.2
-----------------------

On the copy the same change took 41 nets and 2 neighbours, and its spares stood up to 109.5 um from
their pins. Setup at SS went from +8.0 to -50.9 ps on the key-load data path: the ``NAND2x1`` that
takes ``kl_busy``'s QN loaded that register with 27.8 fF (clock to output 186.8 ps). Sign-off
(``--only frozen,timing``) passed frozen and failed slack with the same -50.871 ps and slew on 13
pins of the long new nets. The stage's hash check was seen failing on the copy: with the hashes of
release 1.2 in ``eco/base_hashes.txt`` it stopped before any change::

   route differ c92ed03fc75383a0 4476bc6b7a473bb1
   stage_hashes: first difference at route
   idle: the base is not the released one, so the change would not fit its masks

Not run on the change: the bench, gate simulation, the decks, power and the drop.

Sign-off of the change, in part
--------------------------------

``signoff run signoff/idetx-idle.toml --only frozen,timing,equiv,rtl -j 4`` on release 1.3's base with
the change::

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       11 of 11 items passed, 268 s
   PASS  slack        42 of 42 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 1891 s
   figures: period_ns=1 setup_slack_ns=0.011943 hold_slack_ns=0.005513 ...
   SIGNOFF PARTIAL idetx-idle (not signed off): 11 passed; not run: lock, design, bench, ...

``frozen`` was judged against the base's final database with ports, pins, pin order, outline, clock
tree, placement and base layers kept, and M8, M9, V7 and V8 held. The bench, gate simulation, the
decks, power, the drop and the project's own checks were not run on the change in this record, so
release 1.4 is not signed off.

Held wires and the rule check
-----------------------------

The stage ran again whole on the base of release 1.3 at commit d51bff6 (run 23c, 4 threads, 24
minutes), with the same DEF and netlist byte for byte as the run above. The whole sign-off of the
change, ``make signoff-idle SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``, then failed two checks of 32::

   FAIL  drc          3 of 4 items passed, 1740 s
   FAIL  routing      5 of 12 items passed, 1913 s
   SIGNOFF FAIL idetx-idle (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record

``routing`` named 23 violations: corner spacing on M2 (4), M3 (9) and M4 (2), end-of-line keep-out on
M2 and M3 (3 each) and end-of-line spacing on M2 and M3 (1 each); ``drc`` found the M3 ones as 5
markers of M3.S.6 (corner-to-corner spacing, 20 nm). Each lies between a rerouted net and a held
neighbour, for example ``_006664_`` and ``idle_drained`` at (202.31, 123.83) um on M3. The session of
the change had reported no violation: its router does not judge corner and end-of-line spacing between
a routed net and a special one. The router's own check of the database (``drt::check_drc``, now
``flow/spare_drc.tcl``) in a box around the change found the same 23 there.

Routing the held neighbours that the check named in the next attempt did not converge: the first
attempt added 19 violations to the base's 124 in the box, the second (60 nets) added 21 others, three
of them against clock nets. The stage was stopped there, and the session of held wires was given up.
Every other check of run 23c passed, the bench (16 of 16), gate simulation (24 of 24), LVS, power,
IR drop and frozen (11 of 11) among them; ``make gate-sim-idle`` (24 of 24) and
``make own-checks-idle`` (8 of 8) passed on its netlist and database.

Routing in the database
-----------------------

``flow/idle_eco.tcl`` now routes the change in the database itself, as the stock incremental round
does: ``global_route -start_incremental``, the connections of ``eco/idle_change.tcl``,
``odb::dbWire_destroy`` on each changed net, ``global_route -end_incremental`` and ``detailed_route``,
where the router sees every rule against every wire and may move a neighbour. The stage then compares
every net's wire data with the base, runs the router's rule check (``flow/spare_drc.tcl``, a session
of its own) on the base and on the change in a box over every rerouted wire widened by 10 um, and
stops if the change adds a violation. Run 23d, at the stage inputs of commit 1ea0fb2 on run r24's
base, 12 threads (``IDLE_THREADS``), 34 minutes::

   idle: 16 spare gates, 1 moved pins
   idle: 44 nets changed their pins
   [INFO DRT-0199]   Number of violations = 146.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 5)
   idle: detailed route 1354 s, 0 violations left
   idle: 11 other nets routed again, 2 of them clock nets: clknet_1_0__leaf_u_tag_queue.output_clk_clone3 clknet_1_1__leaf_u_lane_even.stage2_clk_clone6
   idle: 126 violations of the base in the region, 0 added by the change

The spares and connections are those of run 23c, and the netlist is equal byte for byte. The other
nets that the router moved are two clock leaf nets, a clock-gate enable
(``u_cipher.u_beat_gate.enable``), a scan-enable branch and seven data nets. The 126 violations of
the base are the router checker's own; sign-off's routing and DRC checks passed that base (run r24).
The first attempt of this stage ran out of memory after its route, with a sign-off of the base running
beside it (19 GB for the stage's session alone), and was run again.

Wire of the whole block, in um (vias as counts), from ``build/flow/idle/wires.rpt``:

=====  ==========  ==========  ======
layer  before      after       change
=====  ==========  ==========  ======
M2     132,741.0   132,847.8   +106.8
M3     243,752.3   243,897.9   +145.6
M4     200,623.5   200,862.2   +238.6
M5     56,585.2    56,669.4    +84.2
M6     89,720.4    89,777.8    +57.4
M7     1,301.1     1,301.1     0
vias   825,784     826,202     +418
=====  ==========  ==========  ======

``runs/gds_layer_diff.py`` on the two GDS files: the top cell's shapes differ on M2 to M6 only (363,
408, 147, 28 and 4 polygons), the 628,678 placed cells are equal in name and place, and 758 vias were
added and 340 removed on V1 to V5. The change thus needs new masks for M2 to M6 and V1 to V5; M1, M7,
V6 and the layers above are those of release 1.3.

Timing in the flow's way (``report_corners`` on the stage's extraction):

=====================  =======  ======
ps                     base     change
=====================  =======  ======
setup WNS, SS          +12.0    +12.0
hold WNS, SS           +17.6    +17.6
setup WNS, FF          +253.4   +253.3
hold WNS, FF           +5.5     +5.4
into reg_rdata[2], SS  ..       +306.3 setup
into reg_rdata[2], FF  ..       +60.0 hold
=====================  =======  ======

Shift mode: setup +193.6 ps and hold +26.7 ps at SS, +582.6 and +6.1 ps at FF, no slew or
capacitance violation in either mode.

Sign-off of release 1.4
-----------------------

Run 23e: ``make signoff-idle SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` at commit 1ea0fb2 on run 23d's
layout, with ``make gate-sim-idle`` and ``make own-checks-idle`` beside it::

   PASS  frozen       11 of 11 items passed, 495 s
   PASS  slack        42 of 42 items passed, 583 s
   PASS  gatesim      24 of 24 items passed, 692 s
   PASS  lvs          7 of 7 items passed, 738 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  routing      6 of 6 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1662 s
   PASS  clocks       16 of 16 items passed, 2241 s
   figures: ... power_mw=73.738 period_ns=1 setup_slack_ns=0.011965 hold_slack_ns=0.003346 ...
   SIGNOFF PASS idetx-idle: 30 passed; not applicable: antenna, levels, faults, record

   gate_sim: 24 passed, 0 failed                                  (make gate-sim-idle)
   own checks: PASS (8)                                           (make own-checks-idle)
   check_spares: spares taken by the ECO: 16 (nand 8 nor 5 oai 1 mux 2)

``frozen`` counted 0 cells added, removed, resized or moved and 54 nets rerouted. The bench, coverage
(100% of lines, 99.7% of branches) and mutants (29 of 30, 18 of 20; survivors 23, 95 and 101) ran on
the patched RTL; ``equiv`` and ``rtl`` proved the changed netlist equal to the patched synthesis and
RTL. The own checks' spare check ran in its ECO mode with the spares that ``change.rpt`` names; with
one of them left out of that list it failed on that spare's ties and output, as it should.

Hold at FF is +3.3 ps, against +4.8 ps in run r24, on the same input path from ``tl_data[150]`` to
``s1_data[150]``, whose cells and wires the change did not touch (data arrival 306.0 ps against
307.4). Input budgets count from the clock pin of a register near the mean clock arrival. The two
rerouted clock leaf nets moved the mean at FF by 0.02 ps (267.28 to 267.30 ps), and sign-off's
reference moved from ``u_ll_tx.g_slot[1].word[10]`` (249.7 ps at FF) to ``product_even[132]`` (248.2
ps), which takes 1.5 ps from every input hold check at FF. The margin of 4 ps that closure aimed at
is thus missed by 0.7 ps; sign-off's limit is 0.

A build from an empty folder
----------------------------

Run r25 rebuilt the base from an empty ``build/`` on a second checkout (``make handoff-views`` at
commit d51bff6, 8 threads to global route and 14 for detailed routing and the ECO, beside other
runs): ``scripts/stage_hashes.sh`` found all nine stages equal to ``eco/base_hashes.txt`` (run r24),
and the seven committed views of release 1.3 equal to the rebuilt ones byte for byte. Its sign-off of
release 1.3 was stopped ten minutes in, after the first attempt of run 23d beside it had run out of
memory.
``make signoff-release-1.4 IDLE_THREADS=12 SIGNOFF_CORES=10`` at commit 0e5a2ee then ran the change on
that base in 33 minutes; its DEF, netlist, ``change.rpt``, ``wires.rpt`` and rule-check report are
equal to run 23d's byte for byte, and ``scripts/stage_hashes.sh`` finds the idle stage equal.
That run's sign-off of the change ends as run 23e's, with ``record`` now judged against 23e's rows::

   PASS  frozen       11 of 11 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  routing      6 of 6 items passed, 1631 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=73.738 period_ns=1 setup_slack_ns=0.011965 hold_slack_ns=0.003346 ...
   SIGNOFF PASS idetx-idle: 31 passed; not applicable: antenna, levels, faults

In the same ``make``, ``check-views-idle`` and ``own-checks-idle`` (8 of 8) passed; ``gate-sim-idle``
had passed 22 of its 24 runs, the two ``test=rate`` runs still going (991 s each in run 23e), when this
record was written.
