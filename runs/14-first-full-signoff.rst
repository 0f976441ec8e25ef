First detailed route, GDS and whole sign-off run
================================================

What was run
------------

The global-route database of record 13 (RTL 4e68e61, flow 96c6fab), which had failed the stage's own
setup floor (-108.9 ps), was routed in detail anyway, to learn every class of violation that a whole
sign-off run finds before the next pass. Routing and the final views were run outside ``make``,
with the committed ``flow/route.tcl`` and ``flow/final.tcl`` writing to stages of their own
(``probe_route``, ``probe_final``), 8 threads; no ECO stage was run. ``signoff run
signoff/idetx.toml -j 6`` then ran in a clean worktree of commit 96c6fab holding the synthesis of
that commit and those final views (run ``probe``, 43 minutes). Outside the project folder the lock
check is not applicable.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 19007.      (iteration 0, 13 min)
   [INFO DRT-0199]   Number of violations = 2422.       (iteration 1)
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.          (47 min in all)
   probe_route slow: setup WNS -69.1 ps, TNS -2412.6 ps, hold WNS -5.1 ps
   probe_route fast: setup WNS 215.3 ps, TNS 0.0 ps, hold WNS -10.3 ps

Setup at SS improved by 40 ps from the global route (-108.9 ps) on extracted wires.

Sign-off, check by check
------------------------

``SIGNOFF FAIL idetx (not signed off): 8 passed; failed: structure, crossings, placement, macros,
grid, routing, antenna, lvs, corners, parasitics, sdc; open: gatesim, equiv, rtl, power, ir, drc,
slack, clocks, electrical, record``. Most of the failed checks failed only on their pending row
("nothing fails under the pending row ... remove the row"): structure, crossings, placement, macros,
grid, routing, antenna, lvs, corners and parasitics pass on this layout. The real findings:

=============  ==================================================================  ==========================
check          sign-off's words (shortened)                                        cause, fix
=============  ==================================================================  ==========================
gatesim        final netlist, every run: ``ERROR ll beat 0 of TLP 0 ... differs``   the clock stage hung four
               (the synthesised netlist passes)                                    SRAMs on leaves behind
                                                                                   clock gates; fixed in
                                                                                   ``flow/clock.tcl`` (only
                                                                                   plain buffers are followed)
equiv, rtl     ``7 of 909 macro inputs differ``: every SRAM ``clk``; rtl also       same cause
               ``266 of 12686 registers' next states differ``
               (``u_lane_even.leaf_product``, fed by the SRAMs)
power, ir      the workload fails on the final netlist                             same cause
slack          setup func SS -69.1 ps, 124 endpoints, 2.41 ns in all               the release path to the
               (``mac_addr`` to ``u_ll_tx`` slot tags); hold FF -10.3 ps,           slot tags, fixed in RTL
               26 endpoints (scan inputs)                                          66bfce6; hold by the ECO
electrical     slew over 0.32 ns on 68 pins at SS (worst 0.437 ns,                 no repair after routing;
               ``place7946/A``), 35 at TT, 32 at FF                                 the ECO stage now runs
                                                                                   repair_design
clocks         port_skew func SS 59.4 ps over 50 ps: ``ll_eop`` at 386 ps,         open
               mean 445 ps; 4 of 1,656 port registers
drc            M6.W.2 (maximum vertical width of M6, 640 nm) 79 markers and        the power grid's M5-to-M8
               V7.M7.EN.1 (V7 enclosure by M7) 12, all near y = 7 to 10 um         via stacks; open
sdc            scan_in and scan_out have input and output delays in func mode,    open: see signoff/pending
               and no [[timing.port]] gives their budgets there
=============  ==================================================================  ==========================

Figures of the run: 80,466 placed cells, 12,287 um2 of cells, 50.7% utilization, 742,715 um of
signal wire (M2 156,075, M3 250,485, M4 198,759, M5 64,320, M6 72,326, M7 751 um), 816,425 vias, 0
router violations, clock latency 445 ps and skew 116 ps at SS, clock slew 46.3 ps, 91 DRC markers.
Coverage 100% of lines and 99.7% of branches, mutants 96.7% and 80%.
