# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of release 2.1 (run r32b, whose layout run r33 repeats): the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the closure report is
[doc/closure.rst](doc/closure.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | what it adds | how to build it | sign-off |
| --- | --- | --- | --- | --- |
| 1.2 | d78c884 | the block, signed off | `git checkout d78c884`, then `make signoff` from an empty `build/` | r23, SIGNOFF PASS |
| 1.3 | 0283dee (stage inputs of c4bbae4) | spare-cell groups in the base, for later metal-only changes | `git checkout 3a18122`, then `make signoff-release-1.3` from an empty `build/` | r24, SIGNOFF PASS |
| 1.4 | 3a18122 (change stage inputs of 1ea0fb2) | STATUS.IDLE, a drain status, as a metal-only change on the masks of 1.3 | `git checkout 3a18122`, then `make signoff-release-1.4` from an empty `build/` | 23e on r24's base, SIGNOFF PASS; again r25 on a base rebuilt from empty, SIGNOFF PASS |
| 2.0 | 88b4132 (views of 669ff2a, stage inputs of c972a36) | STATUS.IDLE in the RTL; SRAM clock gates, a threshold-voltage plan and a recovery stage, for power | `git checkout 88b4132`, then `make signoff` from an empty `build/` | r30 (one command from empty), SIGNOFF PASS |
| 2.1 | this commit (views of 2167b86, stage inputs of 5a8c2cc) | the credit count and the descriptor row copy mended at the link-layer output; a delay-cell step in the ECO | `make signoff` at this commit from an empty `build/` | r33 (one command from empty at 5a8c2cc), SIGNOFF PASS; r32b before it, equal at every stage |

Sign-off of the commits of releases 1.2 to 1.4 now ends with a `lock` failure on `tb/` alone, since
the locked testbench is that of release 2.0 (release 1.4's testbench, folded into main). Their sign-off
records stand.

## Release 2.1

Release 2.1 mends two faults of release 2.0 at the link-layer output (*idetx closure report*, section
Release 2.1):

* a credit that finds the count at the pins at zero is ignored, also in the cycle of a beat sent and the
  cycle before it (release 2.0 counted it and sent one beat more than CREDIT_LIMIT);
* a descriptor whose partner's row is being written is served from the staging registers through the row
  buffer, so the reader's two-entry register covers the row write (release 2.0 left one idle output
  cycle between back-to-back TLPs).

The unit benches `ll_credit_tb` and `descq_tb` fail on release 2.0's units and pass on release 2.1's.
The outline, pins and abstract are release 2.0's, byte for byte; the six timing models are new. The
flow's ECO puts a delay cell in front of a hold end that no threshold-voltage swap can lift, spare
flops' pins included, and routes the nets it cuts again (`flow/eco_hold.tcl`): five cells, four on SRAM
data inputs and one on a spare flop's scan input, and no other net's wires changed
(`scripts/def_diff.py`, `runs/eco_wires_2.1.txt`). The clock stage's mirroring runs at one thread,
where it repeats.

Run r33, on a clean clone of 5a8c2cc and an empty `build/`, built every stage and the views, ran the
whole sign-off and then the project's checks in one command, `make signoff SIGNOFF_CORES=14
SIGNOFF_ARGS=--record`. It ends **SIGNOFF PASS** (29 checks passed, `record` not applicable in a run
that writes it; `rebuilt` 7 of 7 against the committed views), with hold at FF +6.0 ps (an SRAM data
input), and the project's own checks (9 of 9), the floorplan and view checks, the gate-level bench (24
of 24) and the power report (7.500 mW at rest, 27.8% of release 1.4's) pass in the same command. Its
ten stage hashes equal those of run r32b, which built the views committed at 2167b86, and a twin build,
r33t, is compared with it stage by stage. The run records are [runs/26](runs/26-release-2.1.rst) (runs
r31 to r32b) and [runs/27](runs/27-release-2.1-from-empty.rst) (r33 and r33t).

## Release 2.0

Release 2.0 folds STATUS.IDLE into the RTL, as release 1.4's patch made it, and recovers power on release
1.4's outline, pin order, pin positions, edges and layers (*idetx closure report*, section Release 2.0):

* each SRAM macro is clocked through a clock gate enabled by its chip enable, with `scan_en` as test
  enable, sized in the flow to drive the macro's clock pin and balanced with the register leaves;
* flops and clock gates are RVT from synthesis, and LVT only where a path needs it after the clock
  tree; a recovery stage on the routed database moves LVT cells to RVT while the final ECO's margins
  hold, and the ECO then moves no cell to LVT (it stops with an error if it would);
* the spares are RVT, except the XOR2, which the dont-use list keeps LVT.

Each changed unit is proved equivalent to its release 1.4 version in `make test` (`tests/formal`:
`sram_256x128_equiv`, `sram_256x64_equiv`, `descq_equiv`, `txbuf_equiv`, each with a planted fault
that must fail), and each SRAM wrapper asserts that its gate is open whenever its macro is enabled.

Run r30: a clean clone of 669ff2a, an empty `build/` and one command, `make signoff SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`, which built every stage, the views, ran the whole sign-off and then the project's
checks. It ends **SIGNOFF PASS** (29 checks passed, `record` not applicable in a run that writes it), and the project's own checks (9 of 9), the floorplan and view
checks, the gate-level bench with the kit's cell models (24 of 24) and the power report (7.550 mW at rest
against the 10.791 mW target) pass in the same command; it took 3 h 4 min on 15 cores. Run r29 built the same
stage inputs in pieces (r28's stages to the clock tree, then global route onward), and the two are
equal at every stage. The run records are [runs/24](runs/24-release-2.0.rst) and
[runs/25](runs/25-release-2.0-hold.rst).

## Targets and measured results

Release 2.0's targets, against release 1.4. Release 1.4's figures come from its sign-off at 3a18122
before the lock changed (power) and from run 23e (the rest); its power at rest from the project's power
report on run r25's final database (`runs/power_1.4_baseline.txt`). Release 2.0's figures come from run
r30, and release 2.1's from run r33 (one command from empty at 5a8c2cc), unless the row names another
run; run r32b gave every one of them too, since its ten stage hashes are r33's. The
project's own checks are `make own-checks` (SRAM paths, spares, SLVT share, hold cells, overflow, clock,
four-state run, scan shift), `make power-report` and `make gate-sim`.

| target (specification) | limit | release 1.4 | release 2.0 (r30) | release 2.1 (r33) |
| --- | --- | --- | --- | --- |
| power at rest at SS, the project's report (macros' Liberty power, without the stated 20 mW) | at most 40% of release 1.4's, 10.791 mW | 26.978 mW | 7.550 mW (28.0%) | 7.500 mW (27.8%); `runs/power_2.1.txt` |
| leakage, `leakage_power_mw` (sign-off goal) | at most 1.517 mW | 1.686 mW | 1.384 mW | 1.381 mW |
| power on the sustained workload, `power_mw` (sign-off goal) | at most 70.0 mW | 73.74 mW | 64.62 mW | 64.46 mW |
| power by part: clock, sequential, combinational, macro (sign-off) | reported | 8.81, 9.73, 14.65, 40.55 mW | 8.56, 8.83, 15.40, 31.83 mW | 8.54, 8.78, 15.19, 31.95 mW |
| internal, switching (sign-off) | reported | 37.80, 14.25 mW | 28.85, 14.39 mW | 28.80, 14.28 mW |
| output beats per 1000 cycles; MAC latency sustained and one-beat; pass-through | 1000; at most 11; exactly 2 | 1000; 7 and 10; 2 | 1000; 7 and 10; 2 | 1000; 7 and 10; 2 |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16; 100%, 99.7% | 16 of 16; 100%, 99.7% | 16 of 16; 100%, 99.7% |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% | 96.7% and 90% (survivors 23, 95, 101) | 96.7% and 90% (survivors 23, 95, 101) |
| bench on the final netlist (gatesim); equivalence to the RTL | passes; proved | 24 of 24; pass | 24 of 24; equiv and rtl pass | 24 of 24; equiv and rtl pass |
| setup, func, SS / TT / FF (margin 8 ps at SS) | 0 or more | +12.0 / +255.6 / +309.2 ps | +10.1 / +185.6 / +254.7 ps | +10.1 / +167.5 / +242.7 ps |
| hold, func and shift, SS / TT / FF (margin 4 ps) | 0 or more | +17.6 / +12.1 / +3.3 ps | +30.5 / +16.4 / +6.0 ps | +25.6 / +15.8 / +6.0 ps |
| setup, shift mode, SS | 0 or more | +193.6 ps | +207.8 ps | +185.6 ps |
| port-register skew from the mean | 50 ps | 35.1 ps | 39.1 ps | 21.2 ps |
| clock slew at TT | at most 60 ps | 47.3 ps | 48.0 ps | 52.6 ps |
| static IR drop at SS | at most 3% per rail | 2.43% | 1.93% (12.2 mV) | 1.89% (11.9 mV) |
| wire length, vias | reported | 725,505 um, 826,202 | 747,618 um, 853,542 | 738,792 um, 845,110 |
| placed cells, cell area, utilization | 40 to 55% | 76,512, 12,168 um2, 50.4% | 78,039, 12,423 um2, 51.0% | 78,020, 12,391 um2, 50.9% |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| die, outline and pins | release 1.4's | 257.094 x 172.800 um | equal; the abstract equals release 1.4's byte for byte | equal; the abstract equals release 2.0's byte for byte |
| committed views equal to the rebuilt ones | within 1% | 7 of 7 | 7 of 7, equal | 7 of 7, equal |
| SRAM paths, SS setup and FF hold, every macro pin group (own check) | 8 ps and 4 ps | not measured (no gates) | setup +11.9 ps (u_txb1 wd_in), hold +6.0 ps (u_txb0 wd_in); gate enables +43.3 ps setup (u_txb2) | setup +12.1 ps (u_txb3 wd_in), hold +6.0 ps (u_txb0 wd_in); gate enables +23.8 ps setup (u_txb1); `scripts/check_macro_paths.tcl` |
| spare cells: share, farthest logic cell (own check) | 1 to 2%, at most 40 um | 1.57%, 38.7 um | 1.59% (123 groups), 29.7 um | 1.60% (124 groups), 38.2 um; `scripts/check_spares.tcl` |
| SLVT share; hold cells (own checks) | at most 35%; under 8% of cell area | 0%; 2.43% | 0%; 2.40% of cell area (2,927 cells) | 0%; 2.36% of cell area (2,862 cells) |
| global-route overflow (own check) | zero | zero | zero in the full route and both incremental ones, 19.8% usage | zero in the full route and both incremental ones, 19.57% usage (r33 groute); `scripts/check_overflow.tcl` |
| scan chains (own check) | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 849 to 850, 71; all 16 shift | 850 to 851 flops on `clk`, 71 on `pclk`, spares included; all 16 shift | 850 to 851 flops on `clk`, 71 on `pclk`, spares included; all 16 shift; `scripts/scan_shift.sh` |
| no unknown control output after reset (four-state Icarus run) | none | none | none | none |
| gate-level bench with the kit's cell models | passes | 24 of 24 | 24 of 24 runs | 24 of 24 runs; `make gate-sim` |
| builds of one commit from empty folders | equal | equal at every stage (r24, r24b) | r30 (from empty, one command) and r29 equal at all ten stages, synthesis to final (669ff2a); r26 and r26b equal to routing (d44a476); r28 and r28b to global route (76dc8da) | r33 (from empty, one command, 5a8c2cc) equals r32b at all ten stages, synthesis to final, on another processor kind; twin r33t equals r33 at all ten stages, and its views and netlist byte for byte |

## Closed and open

Closed in release 2.1:

* **Credits that find the count at zero**: ignored, also in the cycle of a beat sent and the cycle
  before (`ll_credit_tb`: CREDIT_LIMIT 1 to 4 with a credit in those cycles, `ll_credit` high throughout,
  the c+3 turnaround and one beat per cycle at CREDIT_LIMIT d+3).
* **Descriptor row write**: no idle output cycle between back-to-back TLPs when a descriptor's partner
  row is written (`descq_tb`: the fourth read's push swept over 41 cycles, and a descriptor pushed in
  cycle p at the head by p+2 in random traffic).
* **Temporary files**: every tool run of the flow writes them in an emptied folder of its own under
  `build/`, so that no file left by another build reaches the views.
* **Hold at FF after the new layout**: runs r31 and r32 ended their swaps at -0.9 ps on an SRAM data
  input; the ECO's delay cells (`flow/eco_hold.tcl`) take every end under the 6 ps margin over it, spare
  flops' pins included (five cells in runs r32b and r33), and sign-off of runs r32b and r33 reads +6.0 ps at FF
  (`u_txb0` wd_in[47]), over the 4 ps margin.
* **Wires that the ECO moves**: in runs r31b and r32b, `scripts/def_diff.py` between the recovered and
  the ECO database finds changed wires only on the nets that the delay cells cut and on their new nets
  (four and ten nets); every other net's wires are equal (`runs/eco_wires_2.1.txt`).
* **Power at rest of release 2.1**: 7.500 mW in runs r32b and r33, 27.8% of release 1.4's 26.978 mW
  (target 40%, 10.791 mW), from `make power-report` in the same command as the sign-off
  (`runs/power_2.1.txt`).
* **Mirroring repeats**: the clock stage's `optimize_mirroring` runs at one thread
  (`flow/clock_mirror.tcl`), where it gave 23,549 mirrored cells in three trial sessions and in runs r33
  and r33t; at 8 threads runs r31 and r32 had mirrored 23,548 and 23,549 cells from equal databases.
* **Release 2.1 from an empty `build/` in one command**: run r33, a clean clone of 5a8c2cc, `make
  signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`: SIGNOFF PASS with `rebuilt` 7 of 7 against the
  committed views, and the project's checks pass in the same command (1 h 54 min). Its ten stage
  hashes equal run r32b's (`eco/base_hashes.txt`); twin run r33t equals r33 at all ten stages.

Closed in release 2.0:

* **STATUS.IDLE in the RTL**: release 1.4's patch folded into `rtl/`, `tb/`, `model/` and `tests/`;
  `signoff run --only lock` passes on main, and the bench and gate-level bench pass on release 2.0.
* **Power**: every power target of release 2.0 is met in run r30: 7.550 mW at rest (28.0% of release
  1.4's 26.978 mW), `leakage_power_mw` 1.384 mW (goal 1.517) and `power_mw` 64.62 mW (goal 70.0).
* **Threshold-voltage plan and recovery**: flops, clock gates and spares RVT from synthesis; the
  recovery stage of run r30 moved 5,130 cells to RVT, and its ECO moved none to LVT. Cells by
  threshold voltage and kind are in each stage's `vt_cells_*.rpt` and in the closure report.
* **Hold at FF**: +6.0 ps in run r30, over release 1.4's 4 ps margin (run r28e had +2.1 ps). The
  global-route stage puts its scan-in delay cells in again after its final route, and the ECO's hold
  repair may take the nearest RVT clock cell on a capturing flop's clock path to LVT (closure report,
  section How release 2.0 closed).
* **`make signoff` in one command from an empty `build/`**: run r30, on a clean clone of 669ff2a,
  SIGNOFF PASS with `--record`, and the project's checks pass in the same command (3 h 4 min). Its
  twin comparison with run r29 covers every stage.
* **The 126 router markers of run 23**: false, made by the checker's tiles (run record
  `runs/markers_126.txt`); the metal-only flow's rule check now counts only violations that both its
  own and a half-tile-moved tiling report, and is seen failing on a planted wire.
* **Pins** stay at release 1.4's positions (`flow/pin_positions.txt`), and the abstract equals release
  1.4's byte for byte.

Open:

* **Unit benches of release 2.1**: `descq_tb` holds a descriptor to its head by two cycles after its
  push, tighter than the output needs, so a correct change that adds a cycle of queue latency would
  fail it; the random phases of `ll_credit_tb` check the interface's bound alone, and the exact c+3
  turnaround only in its directed cases. A link layer that returns a credit in the cycle of its beat
  (d of 0) finds the count at zero and loses it; one beat per cycle then needs CREDIT_LIMIT 4.
* **The ECO's delay cells** are placed with every other cell locked; five is the most tried (run r32b).
  The ECO's refill changes the flavor of about 46,000 filler cells (the recovery's Vt swaps leave
  fillers of the old flavor beside them, and the refill follows the new neighbors); sign-off's drc
  passes on the result, and the fillers' flavor was not judged otherwise.
* **Gates ahead of a unit's gates** (clock at rest) were not added; see the closure report, section
  Release 2.0, What limits further recovery.
* **Proofs against release 1.4** cover the four changed units with their macro models; the top level is
  argued, not proved (the lanes load H-power read data only in the cycle after a table read), and no
  proof runs with `scan_en` high.
* **The global-route stage's `fix_endpoint_hold` at 12 ps** ended OpenROAD on signal 11 (run r28's
  first attempt); it stays at 2 ps, with hold repair at 12 ps in its place.
* **Leakage at rest**: the project's report gives a larger leakage at SS than sign-off's
  `leakage_power_mw` (1.600 against 1.381 mW in runs r32b and r33, 1.605 against 1.384 mW in run r30, 1.890 against 1.686 mW on release 1.4); the
  difference was not investigated.
* **Hold margin left by the capture-side repair**: it can take a clock cell of a few dozen registers to
  LVT, which moves their clock a few ps earlier; it checks those registers' setup and hold, but the
  port budgets' mean register arrival is not checked again (it moves by far under 0.1 ps for 19
  registers in 12,699).
* Mutant 95 (the release queue holding two MACs) is neither reached in simulation nor proved
  unreachable (tb/README.rst, section Mutants).
* Every path through an SRAM macro is an estimate, since the macros' timing views are typical only.

## Building

The tools are the ones installed on the build machine: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and is not
committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, unit benches, proofs, the four-state Icarus run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make test` | the model self-test, unit benches, the proofs under `tests/formal` (the release 1.4 equivalence proofs among them) and the four-state Icarus run |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run signoff/idetx.toml`, then the project's own checks three at a time (`check-floorplan`, `own-checks`, `check-views`, `gate-sim`, `power-report`); either failure fails it |
| `make synth` ... `make final` | the flow, one database a stage under `build/flow/` (synth, floorplan, place, scan, clock, groute, route, recover, eco, final); each stage reruns only when the content of its inputs changes |
| `make handoff` | the hand-off views of the final database under `build/flow/handoff/` and their checks; `make views` copies the abstract and the timing models into `views/` |
| `make power-report` | power at rest and leakage by threshold voltage and kind on the final database (`build/power/power.rpt`), failing over the target of 10.791 mW at rest; `make power-report-faults` shows its checks failing on planted faults |
| `make own-checks` | the project's checks on the final layout: SLVT share, hold cells, overflow, utilization, clock skew, SRAM paths and gate enables, spares, four-state run, scan shift |
| `make ir-estimate` | the flow's static IR estimate of the grid on the placed database |
| `make check-spares-faults` | the spare-cell check on planted faults in copies of the final database |
| `make metal-eco ECO_CHANGE=eco/NAME.tcl` | a metal-only change on the spare cells of a built base, held to the base's stage hashes (`eco/base_hashes.txt`); `make metal-eco-fault` shows its rule check finding a planted wire |

`THREADS` (8) pins the stages up to global route, `ROUTE_THREADS` (14) detailed routing,
`RECOVER_THREADS` (8) the recovery and `ECO_THREADS` (14) the ECO; the clock stage's mirroring runs at
one thread, since at 8 threads it did not repeat (runs r31 and r32 parted there). At these counts two
builds of one commit gave equal databases at every stage on a machine whose kernel reports
`Intel(R) Xeon(R) Processor @ 2.00GHz` with fma, avx2 and avx512f (runs r22 and r22b of release 1.2, r24
and r24b of release 1.3; for release 2.0, r26 and r26b to routing, r28 and r28b to global route, and r29
and r30 at every stage), and on one whose kernel reports `AMD EPYC` with avx2 and fma and no avx512f
(release 2.1, runs r33 and r33t). Builds across the two kinds matched as well: run r33 (AMD EPYC)
equals run r32b (Xeon) at all ten stages, and a clean-checkout run of d78c884 (release 1.2) on an AMD
EPYC machine repeated run r23: its synthesis, floorplan and placement hashes equal run r22's, its
global-route and ECO figures equal r23's, and its abstract and six timing models equal the committed
views byte for byte; that run ended SIGNOFF PASS in 108 minutes. `scripts/stage_hashes.sh BUILD_A
BUILD_B` compares two builds stage by stage. Builds at other thread counts were not compared, and the
committed views equal only a build that repeats this one. `make signoff` of 3a18122 from a clean checkout and an empty `build/` took 4 h 32 min on 15 cores for
both releases 1.3 and 1.4. For release 2.0, run r30 (`make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` from a clean clone of
669ff2a and an empty `build/`) took 3 h 4 min on 15 cores: the stages 115 minutes, sign-off 38 at `-j 12`, the project's checks 30, most of them in the gate-level bench. For release 2.1, run r32 (ef7376a from an empty `build/`) took 2 h 6 min to the ECO (synthesis 170 s, placement 800 s, clock 955 s, global route 1,204 s, detailed route 3,012 s, recovery 879 s); in run r32b the ECO took 28 minutes with its detailed route, the views 8, and the sign-off of 2167b86 with the project's checks after it 89 (sign-off 49 at `-j 14`, checks 40). Run r33 (5a8c2cc, `make signoff SIGNOFF_CORES=14` from a clean clone and an empty `build/`) took 1 h 54 min on the AMD EPYC machine's 15 cores: the stages and views 74 minutes (detailed route 1,378 s), sign-off 22 at `-j 14`, the project's checks 18. The run records are in
[runs/](runs/runs.csv).
