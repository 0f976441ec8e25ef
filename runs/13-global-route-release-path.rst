Global route: converged, and the release path to the slot tags
==============================================================

``make groute`` on the clock stage of record 12 (RTL 4e68e61, flow 96c6fab), 8 threads.

Tool lines
----------

::

   Total          5783740       1263115           21.84%             0 /  0 /  0      (first route)
   [INFO GRT-0303] Global routing runtime = 00:01:06
   groute slow: setup WNS -109.8 ps, TNS -13849.6 ps, hold WNS 8.1 ps
   groute fast: setup WNS 161.5 ps, TNS 0.0 ps, hold WNS -6.7 ps
       final |  3 |  253 |  21 |  1 |  19 | +0.0% |  -50.873 | -142334.6 | -1760.0 | 120 | u_ll_tx.g_slot\[3\].tag_beats\[2\]$_DFFE_PP
   [INFO RSZ-0032] Inserted 1021 hold buffers.
   hold: round 0, 0 scan-in pins and 0 other endpoints within 2 ps
   Total          5783269       1284290           22.21%             0 /  0 /  0      (second route)
   [INFO GRT-0303] Global routing runtime = 00:01:01
   groute slow: setup WNS -108.9 ps, TNS -7535.8 ps, hold WNS 11.5 ps
   groute fast: setup WNS 164.1 ps, TNS 0.0 ps, hold WNS -4.2 ps
   groute: 80466 cells, 12287.0 um2, 0.0% SLVT (limit 35%)
   groute: 9822 hold buffers, 716.0 um2, 5.83% of cell area (limit 8%)
   groute: setup -108.9 ps, hold -4.2 ps at global route, past -100 and -10 ps

Both routes ended with no overflow on any layer, so the non-default rules were the cause of the
earlier failure (record 10). The stage failed on its own setup floor and kept its database.

Diagnosis
---------

Every path below -40 ps runs from ``mac_addr`` (behind a copy of the ``u_ghash_acc`` MAC gate, clocked
at 547 ps) through the transmit buffer's release test (``mac_released``), ``release_ready``, ``start``
and ``issue`` to the enables of the ``u_ll_tx`` slot tag registers (on the plain tree, 411 ps): about
890 ps of logic against 864 ps, before the 30 ps of uncertainty. Repair reached -50.9 ps; after the hold
buffers and the second route the same path read -108.9 ps. Registering ``mac_released`` would add a
cycle to the MAC latency, which is at the specification's limit of 11 for a lone TLP, so the path
cannot be cut there.

Fix (commit 66bfce6)
--------------------

The slot tags no longer wait for the issue decision: the tags of the slot at ``issue_slot`` load
whenever that slot is free or being freed. Slots are used in ring order, so this is always true
under an issue, and a load without an issue writes only a free slot, which nothing reads until a
capture fills it; the new assertion ``assert_issue_loads`` checks the ring argument in every bench
run. ``tag_first`` takes ``!tlp_active``, which equals ``start`` under an issue. Bench, coverage and
mutants (signoff --only run bench_r3): 16 of 16 bench items, 100% of lines, 99.7% of branches, 93.3%
and 80% of mutants. The new survivor 8 inverts the load condition of one slot's ``tag_need_next`` and
is not caught by the bench; it is listed as a weakness of the bench.

The database of this run was also routed in detail, outside ``make``, to learn the violation classes
of a whole sign-off run early (record 14).
