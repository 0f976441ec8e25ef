Scan-port budgets, a build that repeats, and closure margins: trials t1 and t2, runs r22, r22b and r23
======================================================================================================

Release 1.1 (run r21) ended SIGNOFF OPEN on ``constrained`` and ``exceptions``, and a clean checkout
of its commit did not give its views back: that build repeated run r18's route, not r21's, and
``rebuilt`` failed on every Liberty model (``aes_ks_ready/capacitance (2.6796 against 2.6161)``).
Its margins were also thin: setup +1.9 ps at SS, hold +3.5 ps at FF, and 0.6 ps under the 320 ps
slew limit.

Scan ports in the functional mode
---------------------------------

The locked limits now give the scan ports a functional budget: 500 ps in and out on chains 0 to 14
(``clk``) and 4.5 ns on chain 15 (``pclk``). ``constraints/func.sdc`` sets them in every case, and
the two false paths and both rows of ``signoff/pending`` are gone. The flow already set these delays
(it reads the SDC with ``free_test_inputs``), so its view of the design did not change. The
integration SDC of the functional mode takes the same budgets.

Where the builds part
---------------------

Two builds of fdc12df, side by side from empty ``build/`` folders at 8 threads each, were compared
stage by stage with ``scripts/stage_hashes.sh`` (each database written as DEF and hashed)::

   synth equal 2bcf4d217e36428f
   floorplan equal 897c3bd802fbc6aa
   place equal fcad101fc0a1132e
   scan equal 6210b11d54a25bcd
   clock differ 546ddfa00f798f3f 9234ead99af6f542
   <     - clkdelay11110614 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 125550 101790 ) S ;
   >     - clkdelay11110614 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 125550 101790 ) FS ;

The two clock logs are equal up to the last command of the stage, ``optimize_mirroring``, which
started from the same wirelength and mirrored a different set of cells::

   [INFO DPL-0021] HPWL before          642198.3 u         (both builds)
   [INFO DPL-0020] Mirrored 26903 instances                (first build)
   [INFO DPL-0020] Mirrored 26901 instances                (second build)

Only four cells differ in orientation, but the global route and everything after it follow them.
Runs r18 and r20 part at the same command (the same script on their clock databases: two flops of
``u_passthru`` mirrored the other way round). The command is single-threaded (the same time at 1
and 8 threads). Run alone in a fresh session, on a clock database with every cell set back to its
row's orientation, it gave the same result six times in six, three of them with address-space
randomization turned off, so its result depends on the state that the clock stage's session leaves
behind. That trial is not the clock stage's own state, which was not saved. Two global routes of one clock database, side by side
at 8 threads, were equal (``groute equal f9a39522e28ff503``), and the clean-checkout build of fdc12df
had matched run r18 through the route and the ECO.

The clock stage now writes its database unmirrored, and ``flow/clock_mirror.tcl`` mirrors it in a
session of its own. Runs r22 and r22b below are two builds of the release commit's stage inputs side
by side from empty folders; their comparison is at the end of this record.

The builds were made on one machine, whose kernel reports ``Intel(R) Xeon(R) Processor @ 2.00GHz``
(family 6, model 85) with fma, avx2 and avx512f. The clean-checkout build of fdc12df that matched
run r18 reported the same processor.

Margins at their causes
-----------------------

Each fix was judged at global route on run r18's placed database (trial t1: the first three; trial
t2: all of them), before a whole run.

* **Clock-gate enables.** Gates were clocked up to 208 ps before their registers, and 99 of the 533
  gates more than 150 ps before. The register-tree balancing put its delay buffers under a gate when
  the gate's leaves were early, which left the gate itself early. Now, when every register below a
  gate is early, the delay goes ahead of the gate. The gates also become LVT when they are split (in
  the scan stage), since the ECO cannot swap a cell that drives a clock net; the LVT gate needs about
  15 ps less enable setup at SS.
* **Hold cells on scan inputs.** 4,459 of run r21's 6,851 hold cells stood on scan inputs, between
  neighbors that hang on different gate copies. The gate split moved from the clock stage to the scan
  stage, ahead of stitching, and each chain now keeps a gate copy's flops (and the ungated flops in
  groups of 32) together in snake order. The chains' wirelength grew by about 19,600 um (HPWL 599,937
  to 619,501 um after the split and stitch).
* **Scan-enable slew.** The net from a BUFx24 to 37 gates of ``u_lane_odd`` read 281 ps at global
  route after repair's 20% margin, and 320.5 ps after detailed routing. At global route each net of
  the scan-enable tree over 240 ps now has its loads split in two behind buffers.
* **Repair margins.** Setup and hold are repaired 15 and 8 ps past zero at global route (5 and 5
  before), and the ECO's margins are 10 ps of setup, 6 of hold and 15 of slew (8, 4, 10).

.. list-table:: Global route on run r18's placement
   :header-rows: 1

   * - figure
     - r18 build
     - t1
     - t2
   * - setup WNS, TNS at SS (ps)
     - -24.8, -297.4
     - -6.6, -20.5
     - +6.0, 0
   * - hold WNS at SS, FF (ps)
     - +4.7, -0.2
     - +3.2, +3.2
     - +16.5, +1.8
   * - worst clock-gate enable slack at SS (ps)
     - -13.1
     - -1.0
     - +11.1
   * - gates clocked over 150 ps ahead of their registers
     - 99 of 533
     - 3
     - 0
   * - hold cells, share of cell area
     - 6,851, 5.64%
     - 2,539, 2.17%
     - 2,877, 2.46%
   * - cells
     - 79,051
     - 74,423
     - 74,708
   * - routing usage, overflow
     - 18.83%, 0
     - 19.19%, 0
     - 19.05%, 0
   * - delay buffers of the register-tree balancing
     - 841
     - 504
     - 482

Trial t2 left one scan-enable split a round (three nets, 242 to 245 ps) and its worst setup path runs
from ``mac_addr[5]`` to ``u_ll_tx.released[5]`` (+6.0 ps at SS).

Runs r22 and r22b: two builds of the release's stage inputs
------------------------------------------------------------

``make handoff-views`` ran twice at commit 8ce5cff, side by side in two clones with empty ``build/``
folders, at the README's thread counts (8 to global route, 14 for the route and the ECO). Run r22's
clone then moved to commit d0e4e98, which adds the views of its build (and tests and documents; every
stage reported ``up to date``), and ran ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``.
Run r22b stopped at the views. ``scripts/stage_hashes.sh`` on the two builds::

   synth equal 2bcf4d217e36428f
   floorplan equal 897c3bd802fbc6aa
   place equal fcad101fc0a1132e
   scan equal e4cd4b776029ce10
   clock equal 823f42fa40d3da3e
   groute equal 4d6668fad1fe9c40
   route equal c4756f5ecb43be31
   eco equal 7e85fed71791fa22
   final equal 7e85fed71791fa22

Both clock stages mirrored the same cells in their own session (``Mirrored 23575 instances``, HPWL
648,831.7 to 641,887.7 um). The final netlists, the abstract and the six timing models were equal
byte for byte. The GDS files differed only in the dates of their library and structure headers, and
the SPEF only in its ``*DATE`` line. The floorplan and placement hashes equal run r18's, so the
constraint change of the scan ports left placement as it was.

The stages of run r22::

   groute slow: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 13.0 ps
   groute fast: setup WNS 184.1 ps, TNS 0.0 ps, hold WNS -0.2 ps
   slew: 8 buffers on scan enable nets
   route slow: setup WNS -0.9 ps, TNS -0.9 ps, hold WNS 20.8 ps
   route fast: setup WNS 236.2 ps, TNS 0.0 ps, hold WNS -2.3 ps
   eco vt: slew, 2 pins within 15 ps of 320 ps, 1 drivers to LVT; then 0 pins, worst 300.4 ps at ll_dwen[7]$_SDFF_PN0_/SI
   eco vt: setup round 0, 19 path ends within 10 ps, 69 cells to LVT, setup WNS 14.1 ps
   eco vt: hold round 3, 3 path ends within 6 ps, 1 cells to RVT, 2 left; hold WNS slow 20.8, fast 2.5 ps
   eco: 70 cells to LVT, 32 to RVT; setup WNS slow 14.1 ps, hold WNS slow 20.8, fast 2.5 ps

The two hold ends left at FF start at input ports, whose minimum delay is 0 from the mean register
arrival: ``scan_in[6]`` to the scan input of ``u_txbuf.g_queue[1].g_entry[0].entry_word[8]`` and
``aes_h_slot[2]`` to ``u_keyload.request_slot[2]``, both +2.5 ps. Their only cells are the RVT port
buffer and RVT repeaters, so no swap can add delay, and the capture flops are clocked 43 and 103 ps
after the mean at FF.

Sign-off of run r22
-------------------

::

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  gatesim      24 of 24 items passed, 477 s
   PASS  electrical   13 of 13 items passed, 506 s
   PASS  slack        42 of 42 items passed, 512 s
   FAIL  clocks       13 of 16 items passed, 1895 s
         fail port_skew/func/SS/clk: 0.080449 ns (at most 0.05), u_txbuf.g_queue[1].g_entry[0].entry_word[2]$_DFF_P_/CLK at 0.54, mean 0.4595; 8 of 1652 port registers over
         fail port_skew/func/TT/clk: 0.062036 ns (at most 0.05), u_lane_odd.leaf_product[0][448]$_DFF_P_/CLK at 0.398, mean 0.336; 6 of 1652 port registers over
         fail port_skew/func/FF/clk: 0.053547 ns (at most 0.05), u_lane_odd.leaf_product[0][448]$_DFF_P_/CLK at 0.3203, mean 0.2668; 4 of 1652 port registers over
   PASS  constrained  19 of 19 items passed, 1895 s
   PASS  exceptions   3 of 3 items passed, 1895 s
   PASS  sdc          23 of 23 items passed, 1899 s
   SIGNOFF FAIL idetx (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The scan-port budgets pass every constraints check, the views equal the rebuilt ones, and the
margins hold. The one failure comes from the same budgets: ``entry_word[2]`` is the last flop of
chain 5 and ``leaf_product[0][448]`` the first of chain 12, and every flop over the bound is a chain
end behind a clock-gate copy. In shift mode the same flops pass, since the bound there is 500 ps.
The miss stood in ``signoff/pending`` until run r23. Commit 417810e swaps each gated end of a ``clk`` chain
with the ungated flop nearest to its pin, from any ``clk`` chain, so that the chain lengths stay as
they are; on r22's placement it moved 25 ends, for about 2,800 um more chain HPWL.

.. list-table:: Release 1.1 against run r22
   :header-rows: 1

   * - figure
     - r21
     - r22
     - aim
   * - setup WNS at SS (ps)
     - +1.9
     - +14.1
     - 8 or more
   * - hold WNS at SS, TT, FF (ps)
     - +8.9, +7.1, +3.5
     - +20.8, +11.3, +6.1
     - 4 or more
   * - worst data slew (ps)
     - 319.4 at FF
     - 300.4 at SS
     - 310 or less
   * - hold cells, share of cell area
     - 6,851, 5.64%
     - 2,873, 2.45%
     - under 8%
   * - hold cells on scan inputs
     - 4,459
     - 320
     -
   * - placed cells
     - 79,050
     - 74,706
     -
   * - power on the workload (mW)
     - 73.0
     - 73.1
     -
   * - static IR drop, ``VDD`` and ``VSS``
     - 2.34%, 2.01%
     - 2.38%, 2.06%
     - 3% each
   * - port registers from the mean at SS (ps)
     - 37.5
     - 80.4 (chain ends)
     - 50
   * - scan ports in func (sdc, constrained, exceptions)
     - sdc only
     - all three
     - all three
   * - committed views equal to a rebuild from an empty ``build/``
     - 1 of 7 (fdc12df rebuilt)
     - 7 of 7, and equal to run r22b's
     - 7 of 7

Not checked here: builds at other thread counts or on another processor, and the ECO's own view of
hold at FF (+2.5 ps on two input-port paths, against sign-off's +6.1 ps on a scan-input path).

The project's own checks in the same ``make signoff`` passed: the floorplan check, the seven own checks
(SLVT 0%, hold cells 2.45%, overflow 0 at 19.05% usage, utilization 49.92%, clock, four-state, scan
shift through all 16 chains), both view checks, and ``make gate-sim`` (24 of 24 runs). The make target
still failed, on sign-off's verdict.

Run r23: chains that end on ungated flops
-----------------------------------------

``make handoff-views`` from an empty ``build/`` at commit 417810e, then ``make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at commit c2457bd, which adds the views of that build (every
stage ``up to date``). The scan stage printed ``scan: 25 chain ends swapped onto ungated flops``, and
the chains kept 841 or 842 flops each::

   groute slow: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 13.4 ps
   groute fast: setup WNS 252.9 ps, TNS 0.0 ps, hold WNS -8.1 ps
   route slow: setup WNS -7.6 ps, TNS -18.3 ps, hold WNS 11.3 ps
   route fast: setup WNS 290.5 ps, TNS 0.0 ps, hold WNS -3.9 ps
   eco: 103 cells to LVT, 10 to RVT; setup WNS slow 10.3 ps, hold WNS slow 11.3, fast 6.3 ps

   PASS  clocks       16 of 16 items passed, 2554 s
   PASS  slack        42 of 42 items passed, 716 s
   PASS  electrical   13 of 13 items passed, 713 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``clk`` port registers lie within 35.1 ps of the mean at SS (23.4 at TT, 19.4 at FF), against
80.4 ps in run r22. The worst hold path at global route was a flop into an SRAM data input (-8.1 ps
at FF, estimate); the ECO took hold at FF to +6.3 ps with ten swaps to RVT.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - r21
     - r23
     - aim
   * - setup WNS at SS (ps)
     - +1.9
     - +10.3 (into an SRAM input, an estimate)
     - 8 or more
   * - hold WNS at SS, TT, FF (ps)
     - +8.9, +7.1, +3.5
     - +11.3, +10.2, +6.3
     - 4 or more
   * - worst data slew (ps)
     - 319.4 at FF
     - 294.7 at SS
     - 310 or less
   * - port registers from the mean at SS (ps)
     - 37.5
     - 35.1
     - 50
   * - hold cells, share of cell area
     - 6,851, 5.64%
     - 2,941, 2.51%
     - under 8%
   * - placed cells
     - 79,050
     - 74,813
     -
   * - power on the workload (mW)
     - 73.0
     - 73.2
     -
   * - sign-off verdict
     - OPEN (constrained, exceptions)
     - PASS
     - PASS

The project's own checks in the same ``make signoff`` passed: the floorplan check, the seven own checks
(SLVT 0%, hold cells 2.51%, overflow 0 at 19.13% usage, utilization 49.95%, clock, four-state, scan
shift through all 16 chains), both view checks, and ``make gate-sim`` (24 of 24 runs). The make target
ended with status 0.

Not run: a second build of 417810e. Its stage inputs differ from 8ce5cff's only in the scan stage's
script, and the clock stage that varied before runs in its own session in both.
