Release 2.0: SRAM clock gates and a threshold-voltage plan, runs r26 to r28
===========================================================================

Release 2.0 folds STATUS.IDLE into the RTL and recovers power on release 1.4's outline and pins. This
record follows its builds from the first one to the signed-off one. Thread counts are the Makefile's
(8 to global route, 14 for routing and the ECO, 8 for the recovery stage).

Run r26 and its twin r26b (d44a476)
-----------------------------------

Both builds started from empty ``build/`` folders (``make handoff-views``); ``scripts/stage_hashes.sh``
found them equal at all seven stages to routing::

   synth equal 8c42688c9425840b
   floorplan equal f6c64ff9fae4beca
   place equal 0fdf23c2ba5adeed
   scan equal fb6a0cf32623a12f
   clock equal fd05068fcd22c67a
   groute equal e0f3923b24685f9f
   route equal 76d3b20fc711787d

The recovery stage of r26 stopped on its own final check::

   eco vt: slew, 22 pins within 15 ps of 320 ps, 7 drivers to LVT; then 13 pins, worst 393.6 ps at u_hpt_odd.u_gate.u_icg/GCLK
   eco vt: setup round 1, 3 path ends within 10 ps, 0 cells to LVT, setup WNS 0.5 ps
   recover: 6060 cells to RVT (other 1813 hold 3965 flop 282) ...
   Error: vt_recover.tcl, 257 recover: the ECO would move 3 cells to LVT: {u_ll_tx.g_slot[0].word[98]$_DFF_P_} _075435_ _075399_

Every SRAM clock gate is the ICGx1 that synthesis maps. On r26's routed database, one session
resized the seven gates in place and timed them (``openroad``, SS and FF with the route's SPEF)::

   gate          macro clock-pin slew at SS   worst wd_in setup, u_txb1
   ICGx1         288 to 295 ps                -9.9 ps
   ICGx5         66 to 67 ps                  -120.6 ps
   ICGx8DC       42 to 44 ps                  -140.4 ps

The gate's slew set the macro's clock: sized to drive the pin, it clocked the macro 130 ps earlier,
ahead of the registers. The clock stage now sizes the gates to ICGx8DC and balances each macro's clock
pin as a register leaf (``flow/clock.tcl``, ``flow/clock_balance.tcl``, commit 84b1b3d). In the same
commit the ECO's setup repair may take a launching flop to LVT (the three ends at +0.5 ps had only an
RVT flop left to swap), and the recovery keeps the drivers of pins within the slew margin, which it had
taken back to RVT unseen because a pin already inside the margin was recorded without its slew.

Run r27 (84b1b3d, from the clock stage on r26's scan stage)
-----------------------------------------------------------

::

   clock slow: setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 18.0 ps          (r26: -3.5, 13.9)
   groute slow: setup WNS -14.1 ps, TNS -119.7 ps, hold WNS 22.1 ps
   route slow: setup WNS -5.6 ps, TNS -25.8 ps, hold WNS 16.7 ps
   route fast: setup WNS 291.5 ps, TNS 0.0 ps, hold WNS -1.7 ps
   recover: 5009 cells to RVT (other 2018 hold 2729 flop 262) ...; setup WNS slow 10.5 ps, hold WNS slow 17.1, fast -1.7 ps
   eco: 0 cells to LVT, 0 to RVT; setup WNS slow 10.5 ps, hold WNS slow 17.1, fast -1.7 ps

The recovery and the ECO's check now agreed. Three faults were left:

* Hold at FF: scan-in pins of ``u_passthru.stage_a_data`` at -1.7 ps and ``mac_data`` D pins at +0.3 ps,
  with over 600 ps of setup, launched by RVT flops straight into the pin or through two LVT XOR2 cells,
  so the VT-only ECO had nothing to swap.
* Slew: ``place8613/A`` at 341.7 ps and ``place8663/A`` at 334.8 ps at SS, past 320 ps, at the end of a
  153 um pass-through wire driven by an INVx2 already LVT.
* Spares: logic 44.6 um from the nearest spare of each kind (limit 40 um), repeaters in the channels
  between the macros.

The project's power report on r27's final database gave 7.507 mW at rest, against 26.978 mW for
release 1.4 (27.8%).

Run r28 and the build of 76dc8da
--------------------------------

Commits afc07e5 to 76dc8da: hold repair and the scan-in delay cells at global route to 12 ps, repeaters
on wires over 100 um, and spare group sites that reach every free spot of the core within 30 um. A
first attempt with ``fix_endpoint_hold`` at 12 ps ended on signal 11 inside that procedure, before it
reported anything; it stays at 2 ps.

Run r28 built 76dc8da from placement on (synthesis and floorplan equal to r26's), and a second build,
r28b, of the same stage inputs started from an empty ``build/`` and ran to global route. They are equal
at every stage that both reached::

   synth equal 8c42688c9425840b
   floorplan equal f6c64ff9fae4beca
   place equal f37c74297050de54
   scan equal faa1a07244beb3fc
   clock equal e9ea557412b7e9a5
   groute equal 78a5d820769c57c8

Run r28's stages::

   place output vt: flop 0 L 12699 R; spare 123 L 1603 R (123 groups)
   clock slow: after repair, setup and hold met; 2409 hold cells
   groute slow: setup WNS -36.9 ps, TNS -1492.7 ps, hold WNS 29.6 ps
   groute fast: setup WNS 254.9 ps, TNS 0.0 ps, hold WNS 1.3 ps
   groute: 2914 hold buffers, 297.4 um2, 2.39% of cell area (limit 8%)
   route slow: setup WNS -32.6 ps, TNS -694.6 ps, hold WNS 9.7 ps
   route fast: setup WNS 251.2 ps, TNS 0.0 ps, hold WNS -0.2 ps
   eco vt: setup round 3, 1 path ends within 10 ps, 3 cells to LVT, setup WNS 8.4 ps
   eco vt: hold at u_lane_odd.leaf_product[0][477]$_DFF_P_/SI stays at -0.2 ps
   recover: 5150 cells to RVT (other 2092 hold 2841 flop 217), candidates left in LVT (other 594 flop 278 hold 73);
            setup WNS slow 10.1 ps, hold WNS slow 9.9, fast -0.1 ps
   recover output: leakage at SS 1.4178 mW, 0.5155 mW without the macros
   eco: 0 cells to LVT, 0 to RVT; setup WNS slow 10.1 ps, hold WNS slow 9.9, fast -0.1 ps

The repeaters on long wires cost setup at global route (-36.9 ps against r27's -14.1 ps, worst on
``mac_addr`` to ``u_ll_tx`` behind the late ``u_ghash_acc.u_mac_gate`` subtree), and the recovery's
repairs took it back to +10.1 ps. Hold at FF stayed at -0.1 ps on one scan-in pin: the chain hop from
``rxf_out_data[51]`` (an output-port register, clocked at 248 ps at FF) to
``u_lane_odd.leaf_product[0][477]`` (299 ps), a bare wire of 4.6 ps, which had over 12 ps at the
repair's estimate. Taking the capturing flop to LVT in a trial session made it -3.7 ps.

Sign-off of run r28
-------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at cf3c5c2, which adds r28's views (every stage
up to date)::

   FAIL  slack        40 of 42 items passed, 551 s
           fail hold/func/FF: -0.000148 ns (at least 0), rxf_out_data[51]$_DFF_P_/QN to u_lane_odd.leaf_product[0][477]$_DFF_P_/SI
           fail hold/shift/FF: -0.000148 ns (at least 0), (the same path)
   SIGNOFF FAIL idetx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Its power figures: ``power_mw`` 64.61 mW, ``leakage_power_mw`` 1.384 mW. The project's checks of that
``make`` were stopped once run r28e was on its way.

Run r28e (1da0682 on r28's routes)
----------------------------------

Trial session on r28's final database: the launching flop's clock leaf ``clkbuf_leaf_59_clk_regs``
(BUFx12, 12 flops) taken to RVT gave +2.1 ps at the scan-in pin, setup at SS unchanged at +10.1 ps.
Commit 1da0682 makes this a step of the ECO's hold repair (``vt_repair_hold_leaf``). r28's stages to
routing were copied into a new folder, and ``make handoff-views`` reran the rest::

   eco vt: hold at u_lane_odd.leaf_product[0][477]$_DFF_P_/SI from -0.2 to 2.0 ps, clock leaf clkbuf_leaf_59_clk_regs to RVT
   eco vt: hold at desc_stream[1]$_DFF_P_/D from 3.5 to 5.8 ps, clock leaf clkbuf_1_1__f_u_tl_rx.input_clk_clone15 to RVT
   (four more leaves on u_txb0 data inputs)
   recover: done in 614 s
   eco: 0 cells to LVT, 0 to RVT; setup WNS slow 10.1 ps, hold WNS slow 17.2, fast 2.1 ps
   eco: done in 340 s; final 60 s; handoff 398 s

``make views`` (abstract equal to release 1.4's; six new models) was committed as b27496d, and there
``signoff run signoff/idetx.toml -j 8 --record`` and ``make -j3 --keep-going check-floorplan own-checks
check-views gate-sim power-report`` ran side by side::

   PASS  slack        42 of 42 items passed, 583 s
   PASS  power        4 of 4 items passed, 687 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (37 minutes)
   own checks: PASS (9)
   gate_sim: 24 passed, 0 failed
   PASS target: power at rest 7.550 mW, target 10.791 mW
   (the checks 29 minutes)

Sign-off figures of r28e: ``power_mw`` 64.61 mW, ``leakage_power_mw`` 1.384 mW, setup at SS +10.1 ps, hold
at SS / TT / FF +17.2 / +8.6 / +2.1 ps, port-register skew 39.5 ps, clock slew at TT 46.8 ps, IR drop
1.93%. Its power report gave 7.550 mW at rest and its SRAM path check +12.4 ps of setup and +6.1 ps of
hold; ``runs/power_2.0.txt`` and ``runs/macro_paths_2.0.txt`` now hold run r30's. Hold at FF stayed
under the 4 ps margin that release 2.0 aims at; run record 25 restores it.

