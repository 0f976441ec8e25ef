RTL 66bfce6: placement divergence, global-route overflow, and the ECO stage
===========================================================================

Flow runs on the RTL of commit 66bfce6 (slot tags off the issue path), 8 threads, and ECO trials on
the routed database of run probe (record 14), 4 threads.

Placement and the first global route
------------------------------------

::

   place slow: setup WNS -10.0 ps, TNS -80.5 ps, hold WNS 41.1 ps
   clock slow: setup WNS -96.1 ps, TNS -6184.6 ps, hold WNS 5.1 ps
   clock: 11043 hold buffers, 805.1 um2, 6.30% of cell area (limit 8%)
   [INFO GRT-0101] Running extra iterations to remove overflow.

The first global route did not converge. A route of the clock-stage database with
``-allow_congestion -congestion_iterations 10`` ended at 42.2% usage and 1,595,611 um of wire, against
22% and 864,771 um for RTL 4e68e61 (record 13), with 404 overflowing gcells (M2 97, M4 135, M6 161),
most of them in the north-west corner (x 15 to 32 um, y 129 to 170 um) on the AES-side port nets
(``kl_data``, ``u_cipher.arriving_data``, ``u_tag_queue.arriving_data``).

The half-perimeter wire length, summed over the database's nets by a short script, was 291,963 at
placement against 165,718 for a placement of 4e68e61 remade in a clean worktree (which repeated that
commit's figures exactly: setup -1.0 ps, TNS -2.7 ps). The placement log shows where it went wrong:
both runs follow the same path until the second timing-driven reweighting, after which the 66bfce6
run's wire length rose from 5.70e5 to 9.37e5 within 50 iterations and ended at 1.08e6 (4e68e61: 5.81e5).

Fix: ``global_placement -timing_driven -timing_driven_net_weight_max 1.2``, which caps the weight
that a critical net gets. One trial, 7 threads::

   try_place2 slow: setup WNS 37.6 ps, TNS 0.0 ps, hold WNS 27.0 ps
   try_place2 fast: setup WNS 273.0 ps, TNS 0.0 ps, hold WNS -12.2 ps
   half-perimeter wire length 159,605

A second trial, ``-keep_resize_below_overflow 0`` (timing-driven buffering kept only virtually), was
started beside it and not used. The cap is in ``flow/place.tcl`` (commit ce5ff74). The flow on
66bfce6 was then run again from placement, with the SRAMs on plain clock leaves::

   clock slow: setup WNS -211.9 ps, TNS -20269.2 ps, hold WNS -162.8 ps     (before repair)
   [INFO RSZ-0032] Inserted 10308 hold buffers.
   clock slow: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 13.2 ps             (after repair)
   clock fast: setup WNS 190.8 ps, TNS 0.0 ps, hold WNS -3.3 ps
   clock: 80924 cells, 12270.3 um2, 0.0% SLVT (limit 35%)
   clock: 10308 hold buffers, 751.5 um2, 6.12% of cell area (limit 8%)

Setup is met at the clock stage for the first time. Its first global route then ran all 50 extra
iterations without clearing its overflow, and the stage stopped with ``[ERROR ODB-0269] Unable to
open $build_dir/$stage/congestion_first.rpt to write markers``: the report's path had not been
substituted (fixed in 6e5a8f5). A route of the same database with ``-allow_congestion
-congestion_iterations 10`` outside the flow gave 21.65% usage and 32 overflowing gcells (M2 9,
M4 8, M6 13, M7 2), all in the south-east corner of the core (x 242 to 249 um, y 5 to 18 um), where
the pass-through pins of the south edge (restricted to x 214 to 255 um) meet the corner. The layer adjustment was then lowered from 0.25 to 0.15 (commit below), which gives
every layer 13% more of its tracks at an overall usage near 20%::

   Total          6504941       1236552           19.01%             0 /  0 /  0      (first route)
   groute slow: setup WNS -43.5 ps, TNS -2961.6 ps, hold WNS 11.8 ps
       final |  3 | 170 | 34 | 4 | 23 | +0.0% |  5.475 | -140163.0 | 0.0 | 0 | ...      (setup repair)
   [INFO RSZ-0032] Inserted 683 hold buffers.
   Total          6504032       1259218           19.36%             0 /  0 /  0      (second route)
   groute slow: setup WNS -27.2 ps, TNS -1170.6 ps, hold WNS 9.2 ps
   groute fast: setup WNS 135.8 ps, TNS 0.0 ps, hold WNS -2.2 ps
   groute: 81647 cells, 12327.8 um2, 0.0% SLVT (limit 35%)
   groute: 10991 hold buffers, 801.2 um2, 6.50% of cell area (limit 8%)

Both routes end with no overflow on any layer, and setup at SS is -27.2 ps on the second route's
parasitics (record 14 gained 40 ps from global to detailed route). Detailed routing of this database
(``make route``, 14 threads) was started when this record was written.

Scan-port constraints in sign-off's func mode
---------------------------------------------

The SDC gives the scan ports input and output delays in func mode, and sign-off's sdc check fails
because the locked limits give scan-port budgets only in shift mode (run probe). A trial SDC that
cut the scan ports with false paths in sign-off's func mode instead (signoff ``--only
sdc,constrained,exceptions``, run sdctest on run probe's layout) passed sdc but failed constrained
("16 inputs have no set_input_delay") and exceptions (the four false paths match no path, since
scan_en is held at 0). The SDC is unchanged and the item stands in ``signoff/pending``.

ECO stage
---------

``flow/eco.tcl`` on run probe's routed database:

* First trial: ``[ERROR RSZ-0089] Could not find a resistance value for any corner``; the stage
  had not set the wire RC that repair needs. Fixed (``set_parasitics``).
* Second trial: repair_design inserted 28 buffers for the slew misses, repair_timing reached
  +5.2 ps of setup on the extracted wires and hold repair inserted 172 buffers; then the detailed
  route stopped with ``Error: checkConnectivity break`` on nets that repair had changed without
  being listed (pins swapped, buffers removed) and crashed (exit 139). Fixed: every net whose pins
  changed is now rerouted.
* Third trial: 465 nets rerouted, 200 new cells; the detailed route reported ``pin not visited``
  on 12,190 nets whose guides no longer cover their pins and crashed again (exit 139) on
  ``aes_h_data[1]``.

* Fourth trial: a full global route after the edits instead of the incremental one. The
  ``pin not visited`` errors were gone, but the detailed route again ended with ``Error:
  checkConnectivity break`` (on ``aes_h_data[23]`` among others) and crashed (exit 139).

Open: neither the incremental nor a full global route gives the detailed router a consistent
start on the routed database; the nets it breaks include input-port nets that repair buffered. Until that is solved ``make eco`` cannot repair a routed database, so ``make
final`` and ``make signoff`` stop there whenever the routed database misses timing, slew or
capacitance.

CI check
--------

``.ci/run`` in a fresh clone of commit 8657668 (with the weight cap), ``SIGNOFF_CORES=4``, no
``HOME``: exit 0. Its placement at 8 threads repeated the 7-thread trial exactly (setup +37.6 ps,
TNS 0, fast-corner hold -12.2 ps); the floorplan check and ``signoff --early`` (placement,
constrained, exceptions, sdc) passed on it.
