Release 2.0: hold at FF and the build in one command, runs r29 and r30
======================================================================

Run r28e signed off release 2.0 with +2.1 ps of hold at FF, under the 4 ps margin of release 1.4, and
in pieces (run record 24). This record follows the two flow changes that restore the margin and the
build of the final commit from an empty ``build/`` in one ``make signoff``. Thread counts are the
Makefile's (8 to global route, 14 for routing and the ECO, 8 for the recovery stage).

Where r28e's last 2 ps went
---------------------------

The worst hold end of r28e at FF was the chain hop from ``rxf_out_data[51]`` to the scan-in pin of
``u_lane_odd.leaf_product[0][477]``: a bare wire of 4.6 ps from an RVT flop on an RVT leaf to a flop
clocked 49 ps later behind the clock gate ``u_lane_odd.u_stage1_gate.u_icg_clone15`` (RVT). The ECO's
own timing read +2.1 ps too, so nothing was lost between the flow and sign-off; the ECO had nothing
left to swap on the launching side. The global-route log of run r28 shows where the estimate moved:
the delay cells on scan-in pins are placed before the final route from scratch, and after it the
fast corner's hold was +1.3 ps::

   hold: round 0, 0 scan-in pins and 0 other endpoints within 12 ps
   ...
   groute fast: setup WNS 254.9 ps, TNS 0.0 ps, hold WNS 1.3 ps

Run r29 (aba0d65 and c972a36)
-----------------------------

Commit aba0d65 runs the scan-in delay cells again after the final global route, on its routes, and
routes the nets that they and legalization touch incrementally, appending each congestion report to
the stage's overflow report (``flow/global_route.tcl``). Run r29 started from run r28's clock-stage
database (the stage inputs to the clock stage are unchanged, and its hash equals r28's and r28b's)::

   hold: round 0, 13 scan-in pins and 99 other endpoints within 12 ps
   [INFO GRT-0009] rerouting 227 nets.
   hold: round 1, 0 scan-in pins and 98 other endpoints within 12 ps
   hold: 13 delay cells on scan-in pins
   Total          6495659       1286181           19.80%             0 /  0 /  0
   groute slow: setup WNS -36.9 ps, TNS -1492.7 ps, hold WNS 29.6 ps
   groute fast: setup WNS 254.9 ps, TNS 0.0 ps, hold WNS 1.3 ps
   route slow: setup WNS -36.8 ps, TNS -717.9 ps, hold WNS 9.4 ps
   route fast: setup WNS 253.5 ps, TNS 0.0 ps, hold WNS -0.8 ps

The other endpoints within 12 ps are the transmit buffers' data inputs and a few D pins, which the
recovery's repairs take past the margin. The pin of r28e was not among the 13: it had over 12 ps on the
new global routes and lost it in detailed routing, where the clock nets' wires change. The recovery and
the ECO of aba0d65 ended with it at +1.6 ps at FF, again with nothing left to swap::

   eco: 0 cells to LVT, 0 to RVT; setup WNS slow 10.1 ps, hold WNS slow 16.9, fast 1.6 ps

Commit c972a36 adds the capturing side to the ECO's hold repair (``vt_repair_hold_capture`` in
``flow/eco_vt.tcl``, called by the recovery's repairs and by the ECO): where a hold end stays within
the margin after the launch-side swaps, the nearest RVT buffer or clock gate on its capturing flop's
clock path, at most four cells up, goes to LVT, and stays only if the end's hold rises, every input
of the registers below it keeps its setup above the ECO's 10 ps and their pins keep their hold above 6
ps or where it was. The recovery, ECO, final stage and views of c972a36 on r29's routes::

   eco vt: hold at u_lane_odd.leaf_product[0][477]$_DFF_P_/SI from -0.8 to 1.5 ps, clock leaf clkbuf_leaf_59_clk_regs to RVT
   eco vt: hold at u_lane_odd.leaf_product[0][477]$_DFF_P_/SI from 1.5 to 6.2 ps, capture clock u_lane_odd.u_stage1_gate.u_icg_clone15 to LVT (19 registers)
   recover: 5130 cells to RVT (other 2048 hold 2859 flop 223), ...; setup WNS slow 10.1 ps, hold WNS slow 30.5, fast 6.0 ps
   eco: 0 cells to LVT, 0 to RVT; setup WNS slow 10.1 ps, hold WNS slow 30.5, fast 6.0 ps

The views of r29's final database differ from r28e's in the six timing models (the abstract is equal)
and are committed at 669ff2a. ``signoff run signoff/idetx.toml -j 6`` on r29 at 669ff2a passed every
check it reached, ``rebuilt`` and ``slack`` among them, with hold at FF +6.0 ps on a data input of
``u_txb0``; it ended SIGNOFF PASS (30 checks
passed, ``record`` among them, against run r28e's record) in 43 minutes. ``make -j2 own-checks
power-report`` on r29 passed as well (9 of 9 own checks; 7.550 mW at rest).

Run r30: ``make signoff`` from an empty ``build/``
--------------------------------------------------

A clean clone of 669ff2a, an empty ``build/`` and one command::

   make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It built every stage, the views, ran the whole sign-off and then the project's checks (``make -j3
--keep-going check-floorplan own-checks check-views gate-sim power-report``)::

   synth: done in 107 s
   floorplan: done in 120 s
   place: done in 676 s
   scan: done in 85 s
   clock: done in 814 s
   groute: done in 1111 s
   route: done in 2675 s
   recover: done in 638 s
   eco: done in 297 s
   final: done in 48 s
   handoff: done in 356 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: PASS (9)
   gate_sim: 24 passed, 0 failed
   PASS target: power at rest 7.550 mW, target 10.791 mW
   real    184m21.387s

The stages took 115 minutes (the first four beside run r29's sign-off and checks), sign-off 38
minutes at ``-j 12`` and the checks 30 minutes: 3 h 4 min in all. ``record`` is not
applicable in a run that writes the record; ``runs/signoff.csv`` is this run's. Sign-off's figures
equal run r29's in all 112 but the RTL simulation's time, and ``scripts/stage_hashes.sh`` finds the two
builds equal at all ten stages::

   synth equal 8c42688c9425840b
   floorplan equal f6c64ff9fae4beca
   place equal f37c74297050de54
   scan equal faa1a07244beb3fc
   clock equal e9ea557412b7e9a5
   groute equal 8d61f80fe9489460
   route equal 8faa6e86ac915d67
   recover equal 0b94a4755d500eee
   eco equal 0b94a4755d500eee
   final equal 0b94a4755d500eee

The hashes to the clock stage equal those of runs r28 and r28b, whose stage inputs there are the same.
``eco/base_hashes.txt`` now holds these hashes for later metal-only changes.

Figures of r30: setup at SS +10.1 ps, TT +185.6, FF +254.7; hold at SS +30.5, TT +16.4, FF +6.0 (a
data input of ``u_txb0``) in both modes; shift setup +207.8 ps; ``power_mw`` 64.62 mW, leakage 1.384
mW; port skew 39.1 ps, clock slew at TT 48.0 ps; IR drop 1.93% (12.2 mV); 78,039 cells, 12,423 um2,
51.0%; wire 747,618 um. The power report gives 7.550 mW at rest (28.0% of release 1.4's 26.978 mW;
``runs/power_2.0.txt``), and the SRAM path check +11.9 ps of setup (``u_txb1`` wd_in), +6.0 ps of hold
(``u_txb0``) and +43.3 ps on the gate enables (``runs/macro_paths_2.0.txt``).
