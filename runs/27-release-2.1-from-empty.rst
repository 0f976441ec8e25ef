Release 2.1 from an empty build in one command, runs r33 and r33t
=================================================================

The clock stage's ``optimize_mirroring`` did not repeat at 8 threads (run record *Release 2.1: credit
count and descriptor row copy, runs r31 to r32b*, section Run r32): from equal unmirrored databases it
mirrored 23,548 cells in r31 and 23,549 in r32, and trial sessions on r32's unmirrored database gave
23,548 in four of four at 8 threads and 23,549 in three of three at one thread. Commit 5a8c2cc runs
the mirroring session (``flow/clock_mirror.tcl``) at one thread. Its result at one thread is r32's, so
a build that repeats r32 from the clock stage on repeats run r32b's layout and its committed views.

Run r33: every stage of 5a8c2cc from an empty ``build/``
--------------------------------------------------------

A clean clone of 5a8c2cc, an empty ``build/`` and ``make signoff SIGNOFF_CORES=14
SIGNOFF_ARGS=--record``, on a machine whose kernel reports ``AMD EPYC`` with avx2 and fma and no
avx512f (runs r31 to r32b ran on one that reports ``Intel(R) Xeon(R) Processor @ 2.00GHz`` with
avx512f)::

   synth: done in 58 s
   floorplan: done in 72 s
   place: done in 446 s
   scan: done in 50 s
   clock: done in 439 s
   groute: done in 711 s
   route: done in 1378 s
   recover: done in 406 s
   eco: done in 769 s
   final: done in 30 s
   handoff: done in 206 s

The mirroring session mirrored 23,549 cells (``DPL-0020``) in about a minute. The stage log lines equal
run r32's and r32b's::

   groute slow: setup WNS -62.1 ps, TNS -265.8 ps, hold WNS 29.7 ps
   route slow: setup WNS -38.1 ps, TNS -193.7 ps, hold WNS 23.1 ps
   [INFO GRT-0009] rerouting 10 nets.
   [INFO DRT-0199]   Number of violations = 0.

``scripts/stage_hashes.sh`` of r33's build against ``eco/base_hashes.txt`` (run r32b's) gives all ten
stages equal, synthesis to final. The abstract and the six timing models that it built equal
those committed at 2167b86 byte for byte (``cmp``), and the sign-off and the project's checks ran in the
same command::

   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: PASS (9)
   gate_sim: 24 passed, 0 failed
   PASS target: power at rest 7.500 mW, target 10.791 mW

``make`` exited 0 after 1 h 54 min on 15 cores: the stages and views 74 minutes, the sign-off 22 at
``-j 14``, the project's checks 18. ``--record`` wrote ``runs/signoff.csv`` equal to run r32b's record.

Every figure equals run r32b's: setup at SS +10.1 ps, TT +167.5, FF +242.7; hold at SS +25.6, TT +15.8,
FF +6.0 ps in both modes; shift setup +185.6 ps; ``power_mw`` 64.46 mW, leakage 1.381 mW; port skew
21.2 ps, clock slew at TT 52.6 ps; IR drop 1.89% (11.9 mV); 78,020 cells, 12,391 um2, 50.9%; wire
738,792 um, 845,110 vias; SRAM paths +12.1 ps setup, +6.0 ps hold, +23.8 ps on the gate enables; spares
1.60% in 124 groups, farthest 38.2 um; hold cells 2.36% (2,862); global-route overflow zero at 19.57%
usage.

Run r33t: a twin build of 5a8c2cc
---------------------------------

A second clean clone of 5a8c2cc with its own empty ``build/``, side by side with r33 to the clock
stage (``make clock``), then to the views (``make handoff-views``) after r33's checks had ended.
Its stage times::

   groute: done in 680 s
   route: done in 1297 s
   recover: done in 398 s
   eco: done in 730 s
   final: done in 29 s
   handoff: done in 187 s

``scripts/stage_hashes.sh`` of r33 against r33t gives all ten stages equal, synthesis to final. Under
``build/flow/handoff``, the abstract, the six timing models and the netlist are equal byte for byte
(``cmp``). The two GDS files differ in their date fields alone: with the 157 BGNLIB and BGNSTR dates
cleared by a throwaway script (not committed), both hash to the same SHA-256.

What was not done: builds at other thread counts were not compared; r33t ran no sign-off of its own;
run r32b's GDS is not on this machine, so r33's GDS was compared with r33t's alone.
