Spare cells in the base: canary run c1, runs r24 and r24b
========================================================

Release 1.2 had no spare cells, so any later change of its logic would have needed every mask again.
Release 1.3 adds spare-cell groups to the base (*idetx transmit integrity engine*, section Spare
cells), so that a fix can be made in the metal layers alone, and keeps every target and margin of
release 1.2.

Where the groups go
-------------------

The first version of ``flow/spares.tcl`` added the groups after timing-driven global placement, by
cell area in bins of 16.2 um, a group to every bin with a fifth of the mean bin's cell area. On the
placed database of the canary run c1 (seeded with run r23's synthesis and floorplan, which are equal
to a fresh build's), 110 groups left logic cells 57 um from the nearest spare of every kind::

   check_spares: inv    218 spares, farthest logic cell 57.4 um
   check_spares: buf4   109 spares, farthest logic cell 58.5 um
   FAIL distance: kinds with a cell over 40 um from the nearest spare: {inv 57.4 um} ...

The farthest cells were 244 placement buffers (``place7868`` to ``place7975``, BUFx3) in the 27 um
channel between ``u_txbuf.u_txb3`` and ``u_hpt_odd``, on the read bus of the odd H-power table. Their
bin holds part of the macro, so its cell area stayed under a fifth of the mean, and no group went
there. The groups now go in after the first repair, and further groups follow at the logic cell
farthest from any group until every cell lies within 30 um of one. On the same placement that took
110 groups to 120. Two more faults of the first version were found on the way: ``global_connect``
skips ``dont_touch`` cells, so the spares' supplies are now connected before they are held (the
place stage's supply check stopped on 2,834 pins), and the scan stage found a spare flop's QN
without a net and now gives it one.

The canary run c1 (110 groups) reached global routing with setup +5.5 ps at SS and hold +1.3 ps at
FF, against +5.3 and -8.1 ps for run r23 at the same stage, so the spares cost the timing nothing
there.

Runs r24 and r24b
-----------------

Two builds of c4bbae4, side by side from empty ``build/`` folders (``make handoff-views``, 8 threads
to global route, 14 for routing and the ECO), were compared with ``scripts/stage_hashes.sh``::

   synth equal 2bcf4d217e36428f
   floorplan equal 897c3bd802fbc6aa
   place equal baea97debfbd0bc5
   scan equal 58ae64a2a0f23a5a
   clock equal c239b787af1ede41
   groute equal 0b249a3bc9eecfe6
   route equal 7996ca92b6f6d4ff
   eco equal d555d49ae1c1162f
   final equal d555d49ae1c1162f
   stage_hashes: 9 stages equal

The abstract, the netlists, both SDCs and the six Liberty models of the two builds are equal byte for
byte. The abstract equals release 1.2's, and the six models differ from it. Synthesis and the
floorplan equal run r23's, since the RTL and those stages did not change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - r23 (release 1.2)
     - r24 place
     - r24 groute
     - r24 eco
   * - setup WNS at SS
     - +10.3 ps
     - +21.3 ps
     - -6.4 ps
     - +12.0 ps
   * - hold WNS at SS / FF
     - +11.3 / +6.3 ps
     - +28.3 / -11.3 ps
     - +6.8 / -6.0 ps
     - +17.6 / +5.5 ps
   * - cells
     - 74,813
     - 69,432
     - 76,512
     - 76,512
   * - hold cells
     - 2,941 (2.51%)
     -
     - 2,898 (2.43%)
     - 2,898 (2.43%)
   * - global-route usage, overflow
     - 19.13%, 0
     -
     - 19.22%, 0
     -

The route stage ended at -19.8 ps of setup at SS (``u_ll_tx.g_lane[7].send_slot_copy[0]`` to
``ll_data[189]`` at global route, through two placement buffers of 97 and 171 ps) and -7.0 ps of hold,
and the threshold-voltage ECO took 185 cells to LVT and 12 to RVT (no spare among them, since
``eco_vt`` now skips ``dont_touch`` cells). One hold end, ``u_lane_odd.leaf_product[1][265]``'s scan
input, stayed at +5.5 ps at FF.

The spares
----------

``scripts/check_spares.tcl`` on the final database of r24::

   PASS mix: 119 groups of 13 cells and a tie, 4 with a pclk flop; missing: none
   PASS masters: cells not of their kind and flavor: none
   PASS dont_touch: spare cells without dont_touch: none
   PASS ties: spare inputs off their group's tie: none
   PASS open_outputs: spare outputs with loads: none
   PASS flops: spare flops off the clock tree, scan enable or chains: none
   PASS area: 190.6 um2 of spares in 12167.9 um2 of cells, 1.57% (1.0% to 2.0%)
   check_spares: nand2  238 spares, farthest logic cell 38.3 um
   check_spares: aoi21  119 spares, farthest logic cell 38.7 um
   check_spares: flop   119 spares, farthest logic cell 38.2 um
   check_spares: pflop    4 spares, farthest pclk register 3.7 um
   PASS distance: kinds with a cell over 40 um from the nearest spare: none

Of the 119 groups, 110 follow the cell area and 9 were added for reach. The 15 ``clk`` chains hold 849
to 850 flops (841 to 842 in r23) and chain 15 holds 71 (67), the spare flops included.
``scripts/check_spares_faults.sh`` planted six faults in copies of the same database (a spare swapped
to RVT, one removed, an input untied, an output loaded, a spare released from ``dont_touch``, a spare
flop's clock cut), and the check failed on each.

Sign-off
--------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at bee6134, which adds the views of r24's
build (every stage reported ``up to date``), ended::

   figures: ... cell_area_um2=12168 ... power_mw=73.736 period_ns=1 setup_slack_ns=0.012025 hold_slack_ns=0.004798 timed_endpoints=55130 ...
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's own checks and ``make gate-sim`` passed in the same run (``own checks: PASS (8)``,
spares included, and ``gate_sim: 24 passed, 0 failed``). Setup at SS is +12.0 ps on
``u_txbuf.g_queue[0].queue_head[0]`` to ``u_txbuf.u_txb0.u_ram/wd_in[74]`` (an estimate, since the
macro's view is typical only), hold at FF +4.8 ps from ``tl_data[150]`` to ``s1_data[150]``, and the
worst data slew 288.8 ps at SS. Every margin of release 1.2 holds (8 ps of setup, 4 ps of hold, 10 ps
of slew), with less to spare on hold at FF than run r23 (+6.3 ps). A spare flop, ``spare_117_flop0``,
ends chain 7, and its output hold path to ``scan_out[7]`` has +34.8 ps at FF.

Not run: a sign-off of run r24b (its databases and views equal r24's), and the clock split of power.
