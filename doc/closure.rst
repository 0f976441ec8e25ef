====================
idetx closure report
====================

idetx, the transmit integrity engine of the host port, is hardened as one flat level in ASAP7 at 1.0 GHz,
with seven SRAM macros, 123 spare-cell groups and about 78,000 placed cells on a die of 257.094 x
172.800 um. Release 2.1 (`Release 2.1 (run r33)`_) mends two faults at the link-layer output on release
2.0's outline and pins. Release 2.0 (`Release 2.0 (run r30)`_) folds STATUS.IDLE into the RTL and recovers power
on release 1.4's outline and pins; its build from an empty ``build/`` in one ``make signoff``, run r30, ends SIGNOFF PASS. The sections after it keep
the figures of release 1.3 (run r24, SIGNOFF PASS) and of release 1.4, which added STATUS.IDLE to that
layout as a metal-only change (run 23e, SIGNOFF PASS). The SRAM macros come with typical-only views, so
every timing path through a macro, the macro power and the IR drop are estimates, and they are marked as
such where they appear.

Release 2.1 (run r33)
=====================

Release 2.1 changes two units of the link-layer output (*idetx interface*, sections Link layer and
Requests that meet). ``idetx_ll_tx`` tests a returned credit against the count as it stood at the pins in
the credit's cycle, leaving out the beats on ``ll_valid`` in that cycle and the next, so a credit that
finds the count at zero is ignored. ``idetx_descq`` copies the row that its row buffer would fetch next
from the staging registers in the cycle that writes it, since the write keeps the macro from reading
it then and the next push may reload the even register. The outline, pins, grid and abstract are
release 2.0's.

Run r31 built every stage of the new RTL from an empty ``build/``. Its ECO left one hold end at FF
under zero: ``u_txbuf.u_txb2.u_ram/wd_in[10]``, -0.9 ps, reached from four flops of one transmit-buffer
queue row through one mux and one buffer, all RVT. The ECO's leaf swap lifts one launching clock at a
time, and nothing else on the path could be swapped. The ECO now puts a delay cell in front of such an
end (``flow/eco_hold.tcl``): the smallest HB cell that clears the 6 ps margin without taking setup at
the pin under 10 ps, placed with every other cell locked, after which the nets it cuts are routed
again, globally and in detail. In run r31b it placed two HB1xp67, on ``wd_in[10]`` (-0.9 to +12.9 ps)
and ``wd_in[25]`` (+2.7 to +16.6 ps); the detailed route ended with no violation in 25 minutes.

Run r32 built the same stage inputs from empty again, and its clock stage's mirroring gave one cell
another orientation than r31's (``optimize_mirroring`` at 8 threads does not repeat; at one thread it
did in three trials), so its layout is a new one. Its ECO found five ends under the margin, one of them
a spare flop's scan input, where insert_buffer refused the dont_touch spare (RSZ-3017). The ECO now
clears the spare's flag for that insertion alone. In run r32b it placed five HB1xp67 (worst before
-0.9 ps, after +6.0 ps at FF), and only the ten nets that they cut or drive have new wires
(``scripts/def_diff.py``).

The mirroring session now runs at one thread (``flow/clock_mirror.tcl``), where it repeats and gives
r32's result. Run r33 built that commit, 5a8c2cc, from an empty ``build/`` in one ``make signoff``:
its ten stage hashes equal r32b's, ``rebuilt`` passes against r32b's views, and it ends SIGNOFF PASS.
Release 2.1's figures below are run r33's, and run r32b's are the same.

.. list-table:: Release 2.1 against release 2.0 (runs r30 and r33)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (r30)
     - release 2.1 (r33)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)
   * - setup, func, SS / TT / FF
     - +10.1 / +185.6 / +254.7 ps
     - +10.1 / +167.5 / +242.7 ps
   * - hold, func and shift, SS / TT / FF
     - +30.5 / +16.4 / +6.0 ps
     - +25.6 / +15.8 / +6.0 ps
   * - setup, shift, SS
     - +207.8 ps
     - +185.6 ps
   * - ``power_mw``, ``leakage_power_mw``
     - 64.62, 1.384 mW
     - 64.46, 1.381 mW
   * - power at rest (project's report)
     - 7.550 mW
     - 7.500 mW
   * - port skew; clock slew at TT
     - 39.1 ps; 48.0 ps
     - 21.2 ps; 52.6 ps
   * - static IR drop at SS
     - 1.93% (12.2 mV)
     - 1.89% (11.9 mV)
   * - placed cells, cell area, utilization
     - 78,039, 12,423 um2, 51.0%
     - 78,020, 12,391 um2, 50.9%
   * - wire length, vias
     - 747,618 um, 853,542
     - 738,792 um, 845,110
   * - SRAM paths (own check)
     - setup +11.9 ps, hold +6.0 ps, gate enables +43.3 ps
     - setup +12.1 ps, hold +6.0 ps, gate enables +23.8 ps

Release 2.0 (run r30)
=====================

Release 2.0 folds STATUS.IDLE into the RTL, as release 1.4's patch made it (*idetx transmit integrity
engine*, section Status), and recovers power on release 1.4's outline, pin order, pin positions, edges,
layers, grid and bump map. ``flow/pin_positions.txt`` holds release 1.4's 1,779 pin positions, taken
from run r25's final database by ``scripts/pin_positions.tcl``, and the floorplan places every pin
there or stops. The power report of release 1.4 (``runs/power_1.4_baseline.txt``, run r25) named the
causes, and each change answers one of them:

SRAM clocks
   The seven macros drew 18.8 mW of clock-pin power at rest, 70% of the 26.98 mW. Each macro is now
   clocked through an ``idetx_clock_gate`` whose enable is its chip enable and whose test enable is
   ``scan_en`` (*idetx transmit integrity engine*, section Scan and clock gating). The clock stage
   takes each gate off the tree before the tree is built, hangs it on the input net of the nearest
   register leaf, sizes it to ICGx8DC and balances the macro's clock pin with the register leaves
   (``flow/clock.tcl``, ``flow/clock_balance.tcl``).
Threshold voltage
   Release 1.4 made every flop, clock gate, clock buffer and spare LVT. Synthesis now maps flops and
   clock gates as RVT, and the clock stage takes to LVT only the flops and gates on paths within 30 ps
   of their required time at SS once the tree is built (``choose_register_vt``). A recovery stage on
   the routed database (``flow/vt_recover.tcl``) first makes the final ECO's own repairs, then moves LVT
   cells to RVT in batches while no path end or pin comes newly inside the ECO's margins (10 ps setup,
   6 ps hold, 15 ps slew) and none already inside gets worse. The ECO then runs as before and stops
   with an error if it would move any cell to LVT. The RVT XOR, XNOR and half adders stay barred for
   their fast-corner arcs, and the clock tree keeps its LVT buffers (see What limits further recovery).
Spares
   The spares are RVT except the XOR2, which the dont-use list keeps LVT. An RVT spare leaks about a
   quarter of an LVT one at SS, and a metal-only change cannot swap a flavor later; the cost is a gate
   25 to 30% slower for a later fix (*idetx transmit integrity engine*, section Spare cells).


Run r30 is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on a clean clone of 669ff2a with an
empty ``build/``: every stage, the views, the whole sign-off and then the project's own checks and power
report, in one command (3 h 4 min on 15 cores). Run r29 built the same stage inputs in pieces and is
equal to it at every stage (run record *Release 2.0: hold at FF and the build in one command, runs r29
and r30*). Run r28e, the first sign-off of release 2.0, had +2.1 ps of hold at FF; see `How release 2.0
closed`_.

.. list-table:: Release 2.0 against release 1.4 (sign-off at 3a18122 and run 23e; run r30)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 2.0 (r30)
   * - verdict
     - PASS (23e)
     - SIGNOFF PASS
   * - ``power_mw`` on the workload (goal at most 70.0)
     - 73.74 mW
     - 64.62 mW
   * - internal, switching, leakage
     - 37.80, 14.25, 1.686 mW
     - 28.85, 14.39, 1.384 mW
   * - clock, sequential, combinational, macro
     - 8.81, 9.73, 14.65, 40.55 mW
     - 8.56, 8.83, 15.40, 31.83 mW
   * - power at rest at SS (project's report, target at most 10.791 mW)
     - 26.978 mW (r25)
     - 7.550 mW (r30)
   * - at rest: sequential, combinational, clock, macro
     - 1.918, 0.501, 4.828, 19.732 mW
     - 1.558, 0.486, 4.603, 0.902 mW
   * - leakage at SS by kind (project's report): flops, clock tree, clock gates, XOR, spares, other, macros
     - 307.0, 158.7, 14.5, 395.0, 16.2, 96.2, 902.3 uW
     - 49.2, 158.5, 6.9, 395.8, 4.4, 87.5, 902.3 uW
   * - cells LVT / RVT
     - 39,352 / 37,160 (r25)
     - 21,454 / 56,585
   * - setup, func, SS / TT / FF
     - +12.0 / +255.6 / +309.2 ps
     - +10.1 / +185.6 / +254.7 ps
   * - hold, SS / TT / FF
     - +17.6 / +12.1 / +3.3 ps
     - +30.5 / +16.4 / +6.0 ps
   * - setup, shift, SS
     - +193.6 ps
     - +207.8 ps
   * - macro paths: worst setup at SS, worst hold at FF (``check_macro_paths``)
     - not measured
     - setup +11.9 ps (u_txb1 wd_in), hold +6.0 ps (u_txb0 wd_in); gate enables +43.3 ps setup (u_txb2)
   * - port-register skew; clock slew at TT
     - 35.1 ps; 47.3 ps
     - 39.1 ps; 48.0 ps
   * - IR drop (worst rail)
     - 2.43%, 15.3 mV
     - 1.93%, 12.2 mV
   * - wire length (sign-off); vias
     - 725,505 um; 826,202
     - 747,618 um; 853,542
   * - placed cells; cell area; hold cells
     - 76,512; 12,168 um2; 2.43%
     - 78,039; 12,423 um2; 2.40% of cell area (2,927 cells)
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

.. list-table:: Cells by kind and threshold voltage, LVT / RVT, at the end of each stage (run r30)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - stage
     - flops
     - clock tree
     - clock gates
     - XOR
     - hold cells
     - spares
     - other
   * - place
     - 0 / 12,699
     - 0 / 0
     - 0 / 84
     - 17,579 / 0
     - 0 / 0
     - 123 / 1,603
     - 1,590 / 36,134
   * - clock
     - 484 / 12,215
     - 2,593 / 2
     - 199 / 342
     - 17,579 / 0
     - 2,409 / 0
     - 123 / 1,603
     - 2,384 / 36,597
   * - groute
     - 484 / 12,215
     - 2,593 / 2
     - 199 / 342
     - 17,579 / 0
     - 2,927 / 0
     - 123 / 1,603
     - 2,508 / 37,464
   * - route
     - 484 / 12,215
     - 2,593 / 2
     - 199 / 342
     - 17,579 / 0
     - 2,927 / 0
     - 123 / 1,603
     - 2,508 / 37,464
   * - recover
     - 271 / 12,428
     - 2,590 / 5
     - 200 / 341
     - 17,579 / 0
     - 68 / 2,859
     - 123 / 1,603
     - 623 / 39,349
   * - eco
     - 271 / 12,428
     - 2,590 / 5
     - 200 / 341
     - 17,579 / 0
     - 68 / 2,859
     - 123 / 1,603
     - 623 / 39,349


How release 2.0 closed
----------------------

Run r26 (d44a476) built every stage from an empty ``build/``; a twin build r26b of the same commit gave
equal databases at all seven stages to routing. Its recovery stage failed its own check:

* The ICGx1 that synthesis maps drove each macro's 25 fF clock pin with 390 ps of slew at SS, past the
  320 ps limit, and that slew set the macro's clock. Resized in place on r26's routes, ICGx5 gave 67 ps
  and ICGx8DC 43 ps, and the macro clocks moved 130 ps earlier, which took the transmit buffers' data
  inputs to -140 ps of setup. The clock stage now sizes the gates to ICGx8DC and balances the macros'
  clock pins as register leaves.
* Three path ends stayed at +0.5 ps with every gate on them LVT and an RVT flop launching them. The
  ECO's setup repair now takes the launching flop to LVT too.
* The recovery took three drivers of pins near the slew limit back to RVT, which its final check
  caught (the ECO would move them to LVT again). Drivers of pins within the slew margin now stay, and a
  slew that grows counts as a miss.

Run r27 (84b1b3d, from the clock stage on r26's scan stage) reached +12.0 ps of setup at SS after the
ECO's repairs and +10.5 ps after the recovery, which moved 5,009 cells to RVT with the ECO moving none
back. Three faults were
left, each fixed at its stage:

* Hold at FF ended at -1.7 ps on scan-in pins of ``u_passthru.stage_a_data`` and at +0.3 ps on
  ``mac_data`` D pins, each with over 600 ps of setup, launched by RVT flops directly or through two
  LVT XOR cells. A VT-only ECO has nothing to swap there, and the global route and detailed routing had
  taken 5.7 ps from the repair's estimate. The global-route stage now puts delay cells on scan-in pins
  and on hold-limited endpoints with setup to spare up to 12 ps, from 4 and 2 ps.
* Two pins broke the 320 ps slew limit at SS (341.7 ps at the end of a 153 um pass-through wire from
  an INVx2, already LVT). The global-route repair now puts repeaters on wires over 100 um.
* The spare check found logic 44.6 um from the nearest spare of each kind (limit 40 um): repeaters in
  the channels between the macros, placed after the spare groups. The group sites now cover every free
  spot of the core within 30 um, 124 groups on r27's placement against 115.

Run r28 (76dc8da, from placement) and its twin r28b (from an empty ``build/``, to global route) were
equal at all six stages that both reached. The repeaters on long wires cost setup (-36.9 ps at global
route against r27's -14.1 ps, on paths from ``mac_addr`` behind the late ``u_ghash_acc.u_mac_gate``
subtree); the recovery's repairs took it to +10.1 ps, and every slew stayed under 300.3 ps. Its
sign-off ended SIGNOFF FAIL on one item, hold at FF: -0.15 ps on the scan-in pin of
``u_lane_odd.leaf_product[0][477]``, fed by ``rxf_out_data[51]`` over a bare wire between two RVT flops
whose clocks arrive 51 ps apart at FF. It had over 12 ps at the global-route repair. Taking the
capturing flop to LVT in a trial session made it -3.7 ps; taking the launching flop's clock leaf buffer
(``clkbuf_leaf_59_clk_regs``, 12 flops) to RVT made it +2.1 ps with setup unchanged.

The ECO's hold repair, and the recovery's repairs before it, now swap the clock leaf buffer of a
launching flop to RVT where a hold end stays within the margin with nothing left to swap on its path,
if the end's hold rises and no pin of that leaf's flops falls under the margins (``vt_repair_hold_leaf``
in ``flow/eco_vt.tcl``). In run r28e it took 6 leaves to RVT in two rounds: the scan-in pin went from -0.2 to +2.0 ps at
FF, ``desc_stream[1]`` from 3.5 to 5.8 ps, and three data inputs of ``u_txb0`` from 4.2 to 5.7 ps up to
6.1 to 8.1 ps. In run r30 it took 3 leaves to RVT, so the clock tree's RVT cells in the table below are
these 3 and 2 that it had from the clock stage.

Run r28e was signed off with that +2.1 ps (SIGNOFF PASS, whose limit is 0), under the 4 ps margin of
release 1.4. Its ECO read +2.1 ps as well, so the flow's timing agreed with sign-off's; the margin had
gone before it. The global-route stage put its delay cells on scan-in pins before its final route from
scratch, and after that route the fast corner read +1.3 ps. Commit aba0d65 runs them again on the final
routes and routes only the nets that they touch (run r29: 13 delay cells, 227 nets, no overflow). The
pin of r28e was not among them: it had over 12 ps on the new global routes and lost it in detailed
routing, where the clock wires change, and the recovery and ECO ended it at +1.6 ps with nothing left to
swap on the launching side. Commit c972a36 therefore repairs from the capturing side too
(``vt_repair_hold_capture``): the nearest RVT buffer or clock gate on the capturing flop's clock path
goes to LVT if the end's hold rises, every input of the registers below it keeps 10 ps of setup, and
their pins keep 6 ps of hold or what they had. In run r29 the clock gate
``u_lane_odd.u_stage1_gate.u_icg_clone15`` (19 registers) went to LVT and the pin rose from +1.5 to
+6.2 ps; the worst hold at FF is now +6.0 ps, on a data input of ``u_txb0``, and setup at SS stays at
+10.1 ps. The ECO after the recovery moved no cell. Run r30 built that commit from an empty
``build/`` in one ``make signoff`` and gave the same databases and figures.

The 126 router markers
----------------------

Run 23's change found 126 markers of a bare router check (``drt::check_drc -box``) in the base,
which sign-off's ``routing`` and ``drc`` did not count. They are false, made by the checker's tiles (run
record ``runs/markers_126.txt``): the checker cuts the die into tiles of 7 by 7 gcells (3.99 um) and
every marker lies within 34 nm of a cut line. Moving the box leaves all 126 in place, since the tiles
follow the gcell grid; moving the grid by half a tile replaces them by 461 others, on the moved cut
lines, with none in common. No shape in the GDS within 30 nm of any marker breaks its rule
(``runs/marker_shapes.py``, which finds 4 of 4 drawn faults), and the flow's KLayout deck reports
nothing there. The metal-only flow's rule check (``flow/spare_eco.tcl``) now checks each database with
its own and with a half-tile-moved grid and counts only violations that both report; it leaves 0 in run
23's base and change, and ``make metal-eco-fault`` shows it finding a wire planted 9 nm beside an M3
wire across a cut line.

What limits further recovery
----------------------------

* The fixed part. Sign-off adds its stated ``power.macro_mw`` (20.0 mW) to the workload whatever the
  macros do, and the seven macros leak 0.902 mW at SS in the kit's Liberty. Neither depends on the
  design.
* The XOR, XNOR and half-adder cells: 17,579 of them, all LVT, 395.8 uW of leakage at SS, the largest
  share of the logic's. Their RVT versions are on the dont-use list because the kit's fast-corner
  Liberty gives them arcs that its slow one lacks (run record 1).
* The clock tree: 2,590 buffers and inverters stay LVT (158.4 uW at SS). The clock stage builds and
  balances the tree in LVT, and the port budgets are taken from its mean arrival, so the recovery does
  not swap it (the hold repair above takes single leaves to RVT, and one clock gate to LVT). An RVT tree would be slower at every
  leaf and would have to be built and balanced so.
* The clock at rest. The tree ahead of the gates and the ungated registers draw most of the power left
  at rest (4.603 mW in the clock group, of 7.550 mW, run r30). The 288 pass-through registers run on by
  specification, and 1,468 registers are clocked at rest. Gates ahead of a unit's gates (the GHASH
  lanes, for example, whose registers hold at rest) were not added: the target at rest is met without
  them, and the extra level of insertion delay would fall on gated subtrees that already come late,
  such as ``u_ghash_acc.u_mac_gate``, behind which the worst setup paths of runs r27 and r28 start.
  This stays open for a later release.
* The LVT flops, clock gates and other logic left after the recovery: 271 flops, 200 clock gates, 68 hold cells and 623 other cells, on paths that the
  ECO's margins hold there.

Final figures (run r24)
=======================

Every figure in this section comes from sign-off run r24 unless its row names the project's own check
that measured it on the same database.

.. list-table:: Run (run r24)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - run
     - r24
   * - commit of the flow and constraints
     - bee6134 (stages to the hand-off views made from an empty ``build/`` at c4bbae4, whose stage inputs are the same; sign-off at bee6134, which adds the views)
   * - commit of the RTL
     - f303e1a
   * - command
     - ``make handoff-views``, then ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``
   * - verdict
     - PASS: 29 checks passed; frozen, antenna, levels, faults and record not applicable (the run wrote ``runs/signoff.csv``)
   * - rows left in the pending list
     - none

.. list-table:: Timing (run r24)
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - check
     - limit
     - SS
     - TT
     - FF
   * - setup WNS, func (ps)
     - 0 or more
     - +12.0
     - +255.6
     - +310.7
   * - setup TNS, func (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, func (ps)
     - 0 or more
     - +17.6
     - +12.2
     - +4.8
   * - setup WNS, shift (ps)
     - 0 or more
     - +193.7
     - +442.9
     - +582.7
   * - hold WNS, shift (ps)
     - 0 or more
     - +17.6
     - +12.2
     - +4.8

.. list-table:: Worst paths (run r24)
   :header-rows: 1
   :widths: 24 56 20

   * - check
     - startpoint to endpoint
     - slack (ps)
   * - setup, func, SS
     - ``u_txbuf.g_queue[0].queue_head[0]`` to ``u_txbuf.u_txb0.u_ram/wd_in[74]`` (an estimate)
     - +12.0
   * - hold, func, FF
     - ``tl_data[150]`` to ``s1_data[150]/D``
     - +4.8
   * - setup, shift, SS
     - ``rst_n`` to ``u_ll_tx.g_slot[1].u_word_gate.u_icg_clone7/ENA``
     - +193.7
   * - hold, shift, FF
     - ``tl_data[150]`` to ``s1_data[150]/D``
     - +4.8

A path that starts or ends at an SRAM macro is an estimate. The worst hold path at SS runs from
``u_tag_queue.g_tag_entry[1].data[55]`` to the scan input of
``u_txbuf.g_queue[2].g_entry[1].entry_word[106]`` (+17.6 ps), and at TT from ``rxf_out_data[16]`` to
the scan input of ``u_lane_odd.leaf_product[1][265]`` (+12.2 ps). The worst output path at SS runs
from the ``ll_eop`` register to its port (+78.1 ps), and the worst output hold path from the spare flop
``spare_117_flop0``, which ends chain 7, to ``scan_out[7]`` (+34.8 ps at FF).

.. list-table:: Clock arrival and skew (run r24)
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - ``clk``, mean port-register arrival (ps)
     - none
     - 461
     - 337
     - 267
   * - ``pclk``, mean port-register arrival (ps)
     - none
     - 161
     - 115
     - 88
   * - ``clk`` port registers, worst from the mean (ps)
     - 50
     - 35.1
     - 24.4
     - 21.8
   * - ``pclk`` port registers, worst from the mean (ps)
     - 500
     - 3.2
     - 3.1
     - 3.0

.. list-table:: Clock tree (run r24)
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - limit
     - value
   * - clock slew at TT, worst pin (ps)
     - 60
     - 47.3 (``u_ll_tx.g_slot[3].word[85]``)
   * - clock pins over 60 ps at TT
     - 0
     - 0 of 12,822

Power on the sustained workload is 73.7 mW at SS in the functional mode (run r24), of which the SRAM
macros' share is an estimate. Run r24's split into clock network, registers, logic and macros was not
read out; run r23's was 8.4, 9.6, 14.7 and 40.5 mW of 73.2 mW, with 1.7 mW of leakage.

.. list-table:: Static IR drop at SS (run r24)
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - rail
     - limit
     - drop (%)
     - drop (mV)
     - worst place
   * - ``VDD``
     - 3%
     - 2.43
     - 15.3
     - see ``build/signoff/idetx/ir/VDD.voltage.csv``
   * - ``VSS``
     - 3%
     - 2.10
     - 13.2
     - see ``build/signoff/idetx/ir/VSS.voltage.csv``

The drop is computed with each supply ideal at the bumps of the array below, three feed points along each
16 um pad (its center and 6 um either side), and with 3 mW for each ``fakeram_256x128`` and 2 mW for the
``fakeram_256x64``, so it is an estimate. The bumps of both rails share one 25 um lattice fitted to the
core with equal margins (13.887 um in x, 21.74 um in y), and each pad sits on the M9 strap of its rail
nearest to its lattice position (commit 0741c05). Bump centers in die coordinates:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - ``VDD``
     - 15
     - 16.0, 66.1, 116.1, 166.1, 216.1
     - 23.9, 73.9, 123.9
   * - ``VSS``
     - 15
     - 41.0, 91.1, 141.1, 191.1, 241.1
     - 48.9, 98.9, 148.9

.. list-table:: Physical checks (run r24)
   :header-rows: 1
   :widths: 60 15 25

   * - check
     - limit
     - value
   * - DRC markers of the judged rules
     - 0
     - 0
   * - DRC windows checked, of the die's windows
     - none
     - 94 of 468
   * - DRC markers in rules that stock blocks break too, not judged
     - none
     - 32,885 in 14 rules
   * - LVS
     - pass
     - pass
   * - antenna
     - none
     - not applicable (the kit has no antenna rules)
   * - detailed router violations
     - 0
     - 0
   * - global-route overflow on M1 to M7 (own check)
     - 0
     - 0 (19.22% usage)
   * - slew, capacitance and fanout violations
     - 0
     - 0

.. list-table:: Size (run r24)
   :header-rows: 1
   :widths: 55 20 25

   * - figure
     - limit
     - value
   * - synthesized cells, buffers and ties aside
     - 150,000
     - 61,723
   * - synthesized cells in all
     - none
     - 63,806
   * - registers, spare flops included
     - none
     - 12,822
   * - placed cells, spares included
     - none
     - 76,512
   * - standard-cell area (um2), spares included
     - none
     - 12,168
   * - spare cells (own check)
     - 1 to 2% of cell area
     - 119 groups, 1,551 cells and 119 ties, 190.6 um2 (1.57%)
   * - die area (um2)
     - 44,430
     - 44,426
   * - utilization (%)
     - 40 to 55
     - 50.4
   * - SLVT share of cells (own check)
     - 35%
     - 0%
   * - hold cells, count and type (own check)
     - none
     - 2,898
   * - hold cells, share of cell area (own check)
     - under 8%
     - 2.43%

.. list-table:: Bench and verification (run r24)
   :header-rows: 1
   :widths: 55 20 25

   * - figure
     - limit
     - value
   * - output beats per 1000 cycles, sustained workload
     - 1000
     - 1000
   * - MAC latency, sustained workload (cycles)
     - 11 at most
     - 7
   * - MAC latency, back-to-back one-beat TLPs (cycles)
     - 11 at most
     - 10
   * - pass-through latency (cycles)
     - exactly 2
     - 2
   * - output beats per 1000 cycles, header-only reads
     - 1000
     - 1000
   * - testbench runs on the RTL
     - all pass
     - 16 of 16 items
   * - sign-off's bench on the synthesized netlist
     - passes
     - passes
   * - sign-off's bench on the final netlist
     - passes
     - passes (24 of 24 items in all)
   * - the project's gate-level bench on the final netlist
     - passes
     - passes, 24 of 24 runs (``make gate-sim``)
   * - final netlist equal to the synthesized netlist and to the RTL
     - proved
     - equiv and rtl pass
   * - line and branch coverage
     - 90% each
     - 100% and 99.7%
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90%
   * - scan shift through all 16 chains (own check)
     - passes
     - passes
   * - no unknown control output after reset (own check)
     - none
     - none

Release 1.4 (run 23e)
=====================

Release 1.4 adds STATUS.IDLE to the layout of release 1.3 as a metal-only change (run record
*STATUS.IDLE as a metal-only change: held wires, then routing in the database*). ``make idle-eco``
checked that the rebuilt base equals run r24's at all nine stages, connected 16 spare gates (8 NAND2,
5 NOR2, an OAI21, 2 AO22) and moved the D input of ``reg_rdata[2]`` to a spare's output (run 23d).
It routed the 44 changed nets in the database: the router moved 11 other nets, two clock leaf nets,
a clock-gate enable and a scan-enable branch among them, and its rule check in a box over every
rerouted wire found the base's 126 violations of its own and none added. Wire grew by 632 um over
M2 to M6 and by 418 vias; M1, M7 and the layers above are unchanged.

.. list-table:: Release 1.4 against release 1.3 (sign-off runs 23e and r24)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r24 (1.3)
     - 23e (1.4)
   * - verdict
     - PASS, 29 passed
     - PASS, 30 passed (``frozen`` judged: 11 of 11 items)
   * - setup, func, SS / TT / FF
     - +12.0 / +255.6 / +310.7 ps
     - +12.0 / +255.6 / +309.2 ps
   * - hold, SS / TT / FF
     - +17.6 / +12.2 / +4.8 ps
     - +17.6 / +12.1 / +3.3 ps
   * - setup, shift, SS
     - +193.7 ps
     - +193.6 ps
   * - port-register skew, SS / TT / FF
     - 35.1 / 24.4 / 21.8 ps
     - 35.1 / 24.5 / 21.8 ps
   * - clock slew at TT; data slew
     - 47.3 ps; 288.8 ps
     - 47.3 ps; 288.9 ps
   * - IR drop, VDD / VSS
     - 2.43% / 2.10%
     - 2.43% / 2.10%
   * - power
     - 73.7 mW
     - 73.7 mW
   * - wire length (sign-off)
     - 724,872 um
     - 725,505 um
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - own checks; gate-level bench
     - 8 of 8; 24 of 24
     - 8 of 8; 24 of 24 (``make own-checks-idle``, ``make gate-sim-idle``)

Hold at FF lost 1.5 ps on the input path from ``tl_data[150]`` to ``s1_data[150]``, which the change
did not touch: the input budgets count from a register clock pin near the mean clock arrival, and the
mean moved by 0.02 ps, enough for sign-off to take another register, 1.5 ps earlier at FF, as the
reference. The new path into ``reg_rdata[2]`` has +306.3 ps of setup at SS and +60.0 ps of hold at
FF in the flow's timing.

The first whole sign-off of the change (run 23c) failed ``routing`` and ``drc``: 23 corner and
end-of-line spacing violations between rerouted nets and neighbours that a scratch routing session
had held as special wires, which that session's router does not judge. Routing the named neighbours
again did not converge, so the stage now routes in the database and checks the result with the
router's rule check against the base.

How closure got there
=====================

Three whole sign-off runs came before r18. Run r19 judged r18's routed database after the new ECO
stage, and run r21 a build rebuilt from an empty ``build/`` (run record *Threshold-voltage ECO on the
routed database*). Run r22 judged a build from an empty ``build/`` with the scan-port budgets, the
clock-gate and scan-chain changes and the repeatable clock stage (run record *Scan-port budgets, a
build that repeats, and closure margins*), and run r23 the same with every scan chain ending on an
ungated flop. Run r24 (release 1.3) judged a build from an empty ``build/`` with 119 spare-cell groups
(run record *Spare cells in the base*). Run probe judged a layout routed from a global route that had failed its own setup floor, with no ECO stage (RTL 4e68e61, flow 96c6fab, run record *First detailed
route, GDS and whole sign-off run*). Runs r16route and r16eco judged the layout of RTL 66bfce6, the first
on its routed database (commit e9b04ca) and the second on the database of the ECO stage (commit 60f2f54),
as told in the run record *Second whole sign-off run, the ECO stage and the final-netlist bench*.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 11 11 11 11

   * - figure
     - probe
     - r16route
     - r16eco
     - r18
     - r21 (rebuilt, ECO)
     - r22 (clean build, ECO)
     - r23 (release 1.2)
     - r24 (release 1.3)
   * - setup WNS, func SS (ps), endpoints
     - -69.1, 124
     - -43.8, 48
     - -17.5, 15
     - -15.8, 17
     - +1.9, 0
     - +14.1, 0
     - +10.3, 0
     - +12.0, 0
   * - setup TNS, func SS (ps)
     - -2,412.6
     - -540.9
     - -86.4
     - -130.1
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, FF (ps), endpoints
     - -10.3, 26
     - -17.3, 183
     - -5.0, 16
     - -3.8, 5 (SS -7.4, 6)
     - +3.5, 0 (SS +8.9)
     - +6.1, 0 (SS +20.8)
     - +6.3, 0 (SS +11.3)
     - +4.8, 0 (SS +17.6)
   * - ``clk`` mean arrival and skew at SS (ps)
     - 445, 116
     - 423, 71
     - 422, 65
     - 468, 136
     - 467, 135
     - 460, 139
     - 459, 139
     - 461 (port registers), not read
   * - port registers from the mean (ps)
     - 59.4
     - 39.5
     - 33.4
     - 37.4
     - 37.5
     - 80.4 (chain ends)
     - 35.1
     - 35.1
   * - clock slew at TT (ps)
     - 46.3
     - 52.1
     - 62.3
     - 43.4
     - 48.6
     - 44.8
     - 42.5
     - 47.3
   * - slew misses after routing, SS
     - 68 pins
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC markers
     - 91
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - not run
     - 5.22%, 8.05%
     - 5.22%, 8.07%
     - 2.33%, 2.00%
     - 2.34%, 2.01%
     - 2.38%, 2.06%
     - 2.34%, 2.01%
     - 2.43%, 2.10%
   * - power on the workload (mW, estimate)
     - not run
     - 71.6
     - 71.6
     - 72.9
     - 73.0
     - 73.1
     - 73.2
     - 73.7
   * - final-netlist bench runs that fail in sign-off
     - 12 of 12
     - 8 of 12
     - 8 of 12
     - 0 of 12
     - 0 of 12
     - 0 of 12
     - 0 of 12
     - 0 of 12
   * - scan ports in func (sdc; constrained and exceptions in r18)
     - fail
     - fail
     - fail
     - sdc passes; constrained, exceptions fail
     - sdc passes; constrained, exceptions fail
     - sdc, constrained, exceptions pass
     - sdc, constrained, exceptions pass
     - sdc, constrained, exceptions pass
   * - placed cells
     - 80,466
     - 81,807
     - 82,215
     - 79,051
     - 79,050
     - 74,706
     - 74,813
     - 76,512 (1,670 spares)
   * - mutants caught, all and control
     - 96.7%, 80%
     - 96.7%, 85%
     - 96.7%, 85%
     - 96.7%, 90%
     - 96.7%, 90%
     - 96.7%, 90%
     - 96.7%, 90%
     - 96.7%, 90%

Setup
-----

Run probe missed setup by 69.1 ps on the release path from ``mac_addr`` to the slot tags of the output
reader, which RTL 66bfce6 removed by loading the slot tags without waiting for the issue decision (run
record *Global route: converged, and the release path to the slot tags*). The placement of that RTL then
diverged in timing-driven placement and overflowed the global route, until the weight of a critical net
was capped (run record *RTL 66bfce6: placement divergence, global-route overflow, and the ECO stage*).
After the register clock balancing, global route met setup at +1.0 ps, and detailed routing took it to
-43.8 ps in run r16route. The ECO stage repaired to +5.0 ps on the extracted wires, but it routed every
net again afterwards, and run r16eco missed by 17.5 ps from ``u_ll_tx.send_slot[0]`` to ``ll_data``
through four placement buffers of 70 to 108 ps each, and by up to 12.5 ps from ``u_xbar.flush_pending``
into the pair register.

For r18 each dword of the output aligner and of the crossbar's pair register selects with its own copy
of that register, which loads the same value in every cycle (commit f303e1a). In the synthesized netlist
``send_slot[0]`` drove 114 pins and reached all 256 ``ll_data`` bits, and each copy now drives at most 73
pins and reaches at most 128 bits. ``flush_pending`` drove 133 pins, and each copy now drives at most 37.
The copies cost 30 flops and about 980 cells. Run r18 then missed by 15.8 ps on 17 endpoints from
the copies to ``ll_data``, against 17.5 ps on 15 in r16eco, with its routed database judged as routed
(global route -24.8 ps, detailed route -15.8 ps). None of the three ECOs first tried on it, each of
which placed new cells and routed again, ran through with a better result (run record *Closure run
r18*).

The worst paths were built of RVT cells: eleven of the twelve cells after ``send_slot_copy[0]`` of lane
5 on the way to ``ll_data[140]`` were RVT, three of them placement buffers of 100 to 130 ps. The kit's
LVT and RVT cells of one name share outline, pins and blockages, so the ECO stage now swaps the
combinational cells of each path within 8 ps at SS from RVT to LVT on the routed database, with no
cell moved and no wire changed (``flow/eco_vt.tcl``, commit 723917f; run record *Threshold-voltage
ECO on the routed database*). On r18's database it swapped 179 cells and took setup at SS from -15.8
to +2.7 ps; sign-off run r19 read the same +2.7 ps. The rebuild from an empty ``build/`` routed
differently (the stock tools do not repeat exactly at a fixed thread count; the first difference is in
the clock stage's ``optimize_mirroring``), reached -17.2 ps at the route, and the ECO took it to
+1.9 ps, which run r21 read. The last path within the margin runs from
``u_tag_queue.tag_read[0]`` to a clock-gate enable, all LVT already, whose gate is clocked 216 ps
before the launching flop.

For release 1.2 the clock gates get a clock near their registers' (run record *Scan-port budgets, a
build that repeats, and closure margins*), and run r23 the same with every scan chain ending on an
ungated flop. The register-tree balancing had put its delay buffers below
a gate whose leaves were early, which left the gate itself early: at r18's global route 99 of the 533
gates were clocked more than 150 ps before their registers. When every register below a gate is
early, the delay now goes ahead of the gate, and the gates are LVT from the scan stage on, which takes
about 15 ps off their enable setup at SS (the ECO cannot swap a cell that drives a clock net). Global
route repairs setup to 15 ps past zero, and the ECO to 10 ps. On r18's placement the worst gate
enable went from -13.1 to +11.1 ps at global route, and no gate was clocked more than 150 ps before
its registers. Run r22 ended at +14.1 ps at SS, on the same kind of path, from
``u_tag_queue.tag_read[0]`` to the enable of the gate of ``g_context_entry[0]``, and run r23 at
+10.3 ps on a path into the data input of an SRAM macro (an estimate), with every clock-gate enable
above that.

Hold and hold cells
-------------------

Hold at FF missed on scan inputs in probe (10.3 ps on 26 endpoints) and in r16eco (5.0 ps on 16
endpoints), where the worst path ran from one leaf product register of a GHASH lane to the scan input of
another. Run r16route also missed by 17.3 ps at the SRAM data inputs, which the ECO stage repaired with
407 buffers. Given plain buffers and the kit's hold cells together, repair chose ``BUFx2_ASAP7_75t_R`` for
every one of r16eco's 10,967 hold buffers (6.46% of cell area, 13% of the cells): 5,436 on scan inputs,
207 on macro pins and 5,324 on functional pins. For r18 hold repair uses the kit's hold cells alone
(commit 5e9a865). At the clock stage of the placed database of commit 0741c05 this inserted 6,090 hold
cells in place of 9,936 buffers, 5.09% of cell area against 5.89%, and setup at SS rose from +4.0 to
+8.0 ps with hold unchanged. The database of run r18 holds 6,851 hold cells (5.64% of cell area, 6,850
of them HB4xp67), of which 4,459 end on scan inputs, 98 on macro pins and 2,294 on functional pins. The
scan inputs take most of them because adjacent flops of a chain hang on different clock-gate clones,
whose clocks the tree leaves tens of picoseconds apart.

Run r18 still missed hold by 7.4 ps at SS, 2.4 ps at TT and 3.8 ps at FF, on flop-to-scan-input paths
with no cell between, whose capture flops the tree clocks up to 92 ps after the launching ones. The ECO
stage now swaps the launching flop, or a gate of such a path, from LVT to RVT where the setup slack
through it stays at 8 ps or more (65 cells on r18's database); run r19 met hold by +11.5 ps at SS,
+7.7 ps at TT and +3.7 ps at FF, with no hold cell added, and run r21 by +8.9, +7.1 and +3.5 ps.

For release 1.2 the clock gates are split in the scan stage, ahead of stitching, and each chain keeps
the flops of one gate copy (and the ungated flops in groups of 32) together in snake order. On r18's
placement this took the hold cells at global route from 6,851 (5.64% of cell area) to 2,877 (2.46%),
for about 19,600 um more chain wire. Global route repairs hold to 8 ps past zero and the ECO to 6 ps.
Run r22 holds 2,873 hold cells (2.45% of cell area) and met hold by +20.8 ps at SS,
+11.3 ps at TT and +6.1 ps at FF. Run r23, whose chain ends swap places with ungated flops, holds 2,941
(2.51%, 340 of them on scan inputs) and met hold by +11.3, +10.2 and +6.3 ps.

Clock tree
----------

The tree builder gave the ungated registers a tree whose branch points all lay near the core's center,
so a leaf in the south-east corner hung 193 um from its branch, and port registers lay up to 79 ps from
the mean arrival. None of the builder's options moved the branch points, so the clock stage now balances
the register leaves itself after the tree. A late subtree moves to an earlier net of its own branch, and
an early leaf gets delay buffers (run record *Grid via stacks, register clock balancing and the second
full run*). Port-register skew in sign-off fell from 59.4 ps in probe to 39.5 ps in r16route and 33.4 ps
in r16eco. Clock slew rose from 52.1 to 62.3 ps at TT on 6 register clock pins in r16eco, because the ECO
stage routed the clock nets again with the rest, so the ECO of r18 keeps the clock nets' wires.

On the netlist of r18 the tree came out with its gated leaves up to 270 ps ahead of the ungated
registers, and the balancing failed three ways in turn (run record *Closure run r18*): its target rose
with every delay buffer it added (mean 527 to 579 ps, 2,610 buffers), one buffer a round could not
close a 270 ps gap, and one early net took 91 clock gates in a single round, whose slew gave each gate
122 ps and left hold at -111 ps after repair. The target is now the first round's mean, an early leaf
gets one delay buffer for each 20 ps at once, and a net takes moved subtrees only while it drives fewer
than 12 loads. Repair then left one endpoint at -58.9 ps with 850 ps of setup slack, so global route
puts a hold cell on each endpoint that repair leaves.

Run r22 moved the balancing delay of early gated subtrees ahead of their clock gates, which took the
delay buffers from 841 to 482 on the same placement. Its register leaves spread from 497 to 648 ps
around a target of 517 ps at SS in the clock stage's estimate, and its port registers on the register
tree stayed within 50 ps of the mean. The chain ends behind clock gates did not: with their functional
budgets the scan ports make each chain's first and last flop a port register, and 8 of r22's 1,652
``clk`` port registers, all of them chain ends behind clock-gate copies, lay up to 80.4 ps from the
mean at SS. The scan stage now swaps each gated end of a ``clk`` chain with the ungated flop nearest to
its pin, from any ``clk`` chain, so that the lengths stay as they are (25 ends, commit 417810e). Run
r23 kept its 1,639 ``clk`` port registers within 35.1 ps of the mean at SS.

Power grid, outline and IR drop
-------------------------------

Run probe found 91 DRC markers, all in the grid's M5-to-M8 via stacks, whose M6 pads were taller than the
deck allows and whose V7 cuts lacked enclosure by M7. Seven rows of cuts in each stack removed them, and
no later run had a DRC marker in the judged rules. Runs r16route and r16eco measured a static drop of
5.22% on ``VDD`` and 8.05% and 8.07% on ``VSS``, against 3%. The drop was high across the whole core,
with an average of 3.0% on ``VSS``, and worst at the east edge, 40 um or more from the nearest ``VSS``
bump. That grid had 15 ``VDD`` and 12 ``VSS`` bumps, M8 and M9 straps 1.6 um wide at 25 um for each rail,
and M1 and M2 rails running 10.8 um between M5 straps.

Before the grid changed, the outline was frozen at the die of run r16eco, so that an RTL change can no
longer move it (commit cebcf82). The M8 and M9 straps are now 1.7 um wide at 5.556 um for each rail,
which also makes every M5 segment between stacks four times shorter, and both rails' bumps share one
25 um lattice with equal margins, so no edge strip is left without a ``VSS`` bump (commit 0741c05). An
estimate of the grid on the placed database (``make ir-estimate``, every input and register at 0.1
activity, the stated macro powers) gave 3.36% on ``VSS`` with 10 um straps, 2.09% with the chosen
5.556 um straps, and 2.32% with 10 um straps and M5 straps at 5.4 um. Run r18 measured 2.33% on
``VDD`` and 2.00% on ``VSS`` at 72.9 mW, with the harsher macro power of sign-off.

Slew and capacitance
--------------------

Run probe missed the slew limit on 68 pins at SS, since no repair ran after routing. Global route now
repairs slew and capacitance with a 20% margin, and no later run broke either limit. The scan-enable
nets of the clock gates came closest: in run r20 the net from a BUFx24 to 37 gates of ``u_lane_odd``
read 281 ps at global route and 320.5 ps after routing. Each scan-enable net over 240 ps at global
route now has its loads split in two behind buffers (three nets in run r22, two in r23). The worst
data slew was 300.4 ps at SS in run r22, and 294.7 ps at SS in run r23, on the D input of
``u_keyload.request_slot[0]``.

Constraints of the scan ports
-----------------------------

The locked limits gave the scan ports budgets in shift mode only, while the functional SDC timed them
with 500 ps budgets, so sign-off's sdc check failed until run r16eco. Cut with false paths, as in runs
r18 to r21, they failed the constrained check (ports without delays) and the exceptions check (false
paths that match no path). The limits now give them a functional budget, 500 ps on the ``clk`` chains
and 4.5 ns on chain 15, and the functional SDC sets it in every case with no false path (commit
1a08351). On r19's database sign-off's sdc, constrained and exceptions checks then passed, and runs
r22 and r23 pass all three.

Gate-level simulation
---------------------

In run probe every bench run failed on the final netlist, because the clock stage had hung four SRAMs on
leaves behind clock gates, which the clock stage no longer does. In r16route and r16eco 8 of 12 runs
failed on the final netlist from every start, and the same 8 failed on the netlist of the floorplan
stage. A small case of 17 cells from the final netlist (``tests/cases/keyload_cone.v``) showed the cause
(run record *Gate-level bench*): the testbench drove the design's inputs from methods of its class, and
Verilator does not count a write from a class method as a driver of the variable, so the gate ahead of
the key-load request was evaluated only on the next clock trigger. The synthesized netlist passed only
because there the gate merged into its flop. Every input of the design now passes through a module
process of its own (commit 8272fc3), and sign-off's gatesim then passed 96 of 96 bench runs, on the synthesized
netlist of f303e1a and the final netlist of run r16eco. ``make gate-sim`` runs the testbench on the final netlist a second way, with the kit's
Verilog cell models.

Bench, coverage and mutants
---------------------------

Coverage stayed at 100% of lines and 99.7% of branches. The rate run now catches mutants 8 and 105, and
a sweep of a dropped TLP across the end of an ERROR clear in the apb run catches mutants 28 and 109
(commit 456d4f7). After that change sign-off's mutant check caught 30 of 30 mutants of its draw and 18
of 20 in control logic (commit 554c65c). The two survivors change nothing that a port shows. Mutant 95
keeps an old entry in the release queue when it holds two MACs, which has never happened in simulation
and is not proved impossible, and mutant 101 holds the chip enable of ``u_txb0`` high, which costs only
power.

For release 1.2 the specification states when each macro's chip enable is high (an access in that
cycle), and ``tests/formal/run.sh`` proves by k-induction that the transmit buffer's macros follow
it, a proof that fails on mutant 101. Two more proofs show that mutant 23 changes no output: on the
header parse, that group 6 never reads a kept lane where its row count reaches 0 (``s1_stream``), and
on the cipher stage and crossbar under that property, that group 6 then takes the zero dword of the
length block (``xbar_group6``). Sign-off's mutant check still counts both as survivors, since it runs
no proof of its own on them. ``make test`` runs the proofs, and a proof that does not end in PASS
fails.

Open items
==========

Release 2.0 (run r30, ``make signoff`` from an empty ``build/`` in one command) ends SIGNOFF PASS with
``signoff/pending`` empty, with +6.0 ps of hold at FF and +10.1 ps of setup at SS, and the project's
checks pass in the same command. Clock gates ahead of the units' gates were not added (see `What
limits further recovery`_); the proofs against release 1.4 cover the four changed units, not the top
level, and none runs with ``scan_en`` high. The items below are those of releases 1.3 and 1.4.

The pending list is empty after runs r24 and 23e. Setup, hold and data slew keep the margins that the closure
work aimed at (8 ps, 4 ps and 10 ps): +12.0 ps, +4.8 ps and 31.2 ps in run r24. Hold at FF (+4.8 ps,
on the input path from ``tl_data[150]`` to ``s1_data[150]``) has less to spare than in run r23 (+6.3
ps). Three items stay open outside sign-off's verdict.

Setup margin on an SRAM path
   The worst setup path of run r24 at SS (+12.0 ps) ends at a data input of ``u_txb0``, whose timing
   view is typical only with a 10% derate, so the figure is an estimate.

Hold margin of release 1.4
   Run 23e has +3.3 ps of hold at FF, 0.7 ps under the 4 ps margin that closure aimed at (sign-off's
   limit is 0), from the reference register of the input budgets (see `Release 1.4 (run 23e)`_). A
   spare buffer in the path from ``tl_data[150]`` would restore it; that was not done.

Mutant 95
   Mutant 95 acts only when the transmit buffer's release queue holds two MACs. No bench run, no
   directed search (over 700 runs with small TLPs, stalls and random credit) and no formal search from
   reset reached it, and a proof on the transmit buffer alone with stated input rules found a trace
   that the real pipeline's timing does not allow. Mutants 23 and 101 are answered by proofs in
   ``tests/formal/`` (see Bench, coverage and mutants).

Estimates and the reach of the checks
=====================================

* The SRAM macros have typical-only views. Their timing arcs carry a 10% derate in every corner, and
  every path through a macro is an estimate. Their power is what their Liberty and the stated 3 mW and
  2 mW give, so the power and the IR drop are estimates.
* Activity for power comes from a simulation without cell delays, so glitch power is left out.
* The kit has a single set of extraction rules, so SS, TT and FF share one extraction.
* In run r24 the kit's DRC deck ran on 94 of the die's 468 windows, and 32,885 markers in 14 rules
  that stock blocks break too were not judged. DRC and LVS take the SRAM macros as their LEF pins.
* The kit has no LVS deck and no antenna rules. Sign-off's LVS traces the GDS's metal and vias to the
  cells' pins without extracting devices, and the antenna check does not apply.
