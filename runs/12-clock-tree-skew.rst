Clock tree: early clock gates, a long leaf branch and scan-in hold
==================================================================

The clock stage (``flow/clock.tcl``) on the synthesis of commit 7dc60f3, then on 4e68e61, 8 threads.
Trials ran the same script on the scan-stage database of 7dc60f3 with one change each.

First run: RTL 7dc60f3, no non-default rule, hold margin 15 ps
--------------------------------------------------------------

The tree was built without non-default rules (the doubly spaced roots had kept the global route
from converging, record 10), and the hold margin was raised from 5 to 15 ps to take before routing
the 10 ps that global-route parasitics had added to fast-corner hold::

   clock slow: setup WNS -312.2 ps, TNS -71872.4 ps, hold WNS -126.9 ps     (before repair)
   clock fast: setup WNS 198.2 ps, TNS 0.0 ps, hold WNS -105.0 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   clock slow: setup WNS -136.3 ps, TNS -2779.1 ps, hold WNS -54.9 ps      (after repair)
   clock fast: setup WNS 205.3 ps, TNS 0.0 ps, hold WNS -71.8 ps
   clock: 16011 hold buffers, 1167.2 um2, 9.19% of cell area (limit 8%)

Clock arrival at SS, in ps, read from the database (``clock_arrival`` of the project's SDC helper):

===========================================  =====  =====  =====  =====  =====
pins                                         min    p10    mean   p90    max
===========================================  =====  =====  =====  =====  =====
clock gates and their copies (538)           304    362    384    416    430
flops behind a clock gate (11,733)           394    448    472    503    512
flops on the plain tree (867)                405    449    485    505    565
===========================================  =====  =====  =====  =====  =====

The tree builder puts the clock gates on a tree of their own and balances the means well, but a
gate is clocked about 90 ps ahead of its flops. Diagnosis, from the paths:

* Setup: after repair every miss below -40 ps was a clock-gate enable that comes late in the cycle
  from the output reader: ``u_ll_tx.u_tlp_gate`` (-136.3 ps), the four slot tag gates (-132.1 ps),
  ``u_descq.u_out_gate`` (-105.4 ps) and the 16 copies of ``u_ll_tx.u_output_gate`` (-72.7 ps). They
  derive from issue, start and send, behind the credit test and the slot-room test.
* Hold: the worst paths ended at flops on ``clkbuf_leaf_0_clk_regs``, a leaf buffer 120 um from its
  driver; its wire alone cost 145 ps at FF and put its flops 150 ps behind the others. With a 15 ps
  margin, hold repair ran into its buffer limit.

Trials that did not help
------------------------

* Register and clock-gate clusters of 20 sinks within 30 um and of 10 within 30 um, with and without
  ``-balance_levels``: the two trials gave the same tree, setup -296.0 ps and hold -115.8 ps before
  repair, the same spread (gated flops 454 to 588 ps, plain 435 to 562 ps). Not taken.

Trial C: repeaters on long clock wires, hold margin 5 ps, hold cells
--------------------------------------------------------------------

``repair_clock_nets -max_wire_length 60`` (45 repeaters in 24 nets), a 5 ps hold margin and the
kit's HB1xp67 to HB4xp67 freed for hold repair (which still chose BUFx2_ASAP7_75t_R for every buffer,
as a count of the second run's database showed)::

   tryC slow: setup WNS -146.2 ps, TNS -2179.9 ps, hold WNS -60.2 ps
   tryC fast: setup WNS 203.2 ps, TNS 0.0 ps, hold WNS -41.5 ps
   tryC: 9697 hold buffers, 706.9 um2, 5.77% of cell area (limit 8%)

Hold repair still stopped (RSZ-0064) on 172 scan-in pins, where chains join flops clocked up to
100 ps apart. One HB4xp67 at each such pin, in two rounds (216 cells), brought hold to +5.8 ps at SS
and -0.2 ps at FF (one functional endpoint left). That step is ``fix_scan_hold`` in
``flow/repair.tcl``, run after hold repair in the clock and global-route stages and in the ECO.

Fix and second run: RTL 4e68e61, flow 96c6fab
---------------------------------------------

RTL: the ``u_ll_tx`` reader registers and slot tags and the ``u_descq`` output pair load through
flop enables on the plain clock instead of clock gates, and the ``ll_data`` gate takes its enable
from ``beat_ready`` (send without the credit test). The bench, coverage and mutants pass unchanged
(``signoff --only lock,design,bench,coverage,mutants``, run bench_r2: 16 of 16 bench items, 100% of
lines, 99.7% of branches, 96.7% and 80% of mutants); ``make test`` passes. Flow: trial C's three
changes and the scan-in fix::

   place slow: setup WNS -1.0 ps, TNS -2.7 ps, hold WNS 30.2 ps
   clock slow: setup WNS -202.5 ps, TNS -36234.3 ps, hold WNS -130.6 ps     (before repair)
   clock fast: setup WNS 177.2 ps, TNS 0.0 ps, hold WNS -77.0 ps
   hold: round 0, 0 scan-in pins and 1 other endpoints within 2 ps
   clock slow: setup WNS -72.7 ps, TNS -2791.9 ps, hold WNS 8.3 ps         (after repair)
   clock fast: setup WNS 185.2 ps, TNS 0.0 ps, hold WNS 2.0 ps
   clock: 79407 cells, 12205.3 um2, 0.0% SLVT (limit 35%)
   clock: 8801 hold buffers, 641.6 um2, 5.26% of cell area (limit 8%)

The clock-gate enables are no longer among the misses. The worst setup paths now run from
``mac_addr`` (behind the ``u_ghash_acc`` MAC gate, clocked at 530 ps) through the release and
start logic of ``u_ll_tx`` to the slot tag registers (plain tree, 402 ps): about 890 ps of logic
and 128 ps of clock skew against it. ``kl_data`` (-30 ps) and the write data of one transmit
buffer macro (-21 ps) follow.

=============================  ================  ==================  ===================
clock stage                    first run         trial C             second run
=============================  ================  ==================  ===================
RTL                            7dc60f3           7dc60f3             4e68e61
setup WNS / TNS at SS (ps)     -136.3 / -2,779   -146.2 / -2,180     -72.7 / -2,792
hold WNS at SS / FF (ps)       -54.9 / -71.8     -60.2 / -41.5       +8.3 / +2.0
hold buffers, share of area    16,011, 9.19%     9,697, 5.77%        8,801, 5.26%
cells                          86,438            80,174              79,407
=============================  ================  ==================  ===================
