# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of run r28e (release 2.0): the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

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
| 2.0 | this commit (views of b27496d, stage inputs of 1da0682) | STATUS.IDLE in the RTL; SRAM clock gates, a threshold-voltage plan and a recovery stage, for power | `make signoff` from an empty `build/` at this commit (not yet run whole, see Open) | r28e, SIGNOFF PASS |

Sign-off of the commits of releases 1.2 to 1.4 now ends with a `lock` failure on `tb/` alone, since
the locked testbench is that of release 2.0 (release 1.4's testbench, folded into main). Their sign-off
records stand.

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

Run r28e: the recovery, ECO, final stage and hand-off views of 1da0682 on run r28's routed database (`make handoff-views`, every earlier stage up to date), then, at b27496d with those views committed, `signoff run signoff/idetx.toml -j 8 --record` and `make -j3 --keep-going check-floorplan own-checks check-views gate-sim power-report` side by side. It ends **SIGNOFF PASS**. The project's own checks (9 of 9), the floorplan and view checks, the gate-level bench with the kit's cell models (24 of 24) and the power report (7.550 mW at rest against the 10.791 mW target) pass on the same database and netlist. The run record is
[runs/24](runs/24-release-2.0.rst).

## Targets and measured results

Release 2.0 against release 1.4. Release 1.4's figures come from its sign-off at 3a18122 before the
lock changed (power) and from run 23e (the rest); its power at rest from the project's power report on
run r25's final database (`runs/power_1.4_baseline.txt`). Release 2.0's figures come from run r28e
unless the row names another run.

| target (specification) | limit | release 1.4 | release 2.0 | run |
| --- | --- | --- | --- | --- |
| power at rest at SS, the project's report (macros' Liberty power, without the stated 20 mW) | at most 40% of release 1.4's, 10.791 mW | 26.978 mW | 7.550 mW (28.0%) | r28e; `make power-report` |
| leakage, `leakage_power_mw` (sign-off goal) | at most 1.517 mW | 1.686 mW | 1.384 mW | r28e |
| power on the sustained workload, `power_mw` (sign-off goal) | at most 70.0 mW | 73.74 mW | 64.61 mW | r28e |
| power by part: clock, sequential, combinational, macro (sign-off) | reported | 8.81, 9.73, 14.65, 40.55 mW | 8.56, 8.83, 15.39, 31.83 mW | r28e |
| internal, switching (sign-off) | reported | 37.80, 14.25 mW | 28.85, 14.38 mW | r28e |
| output beats per 1000 cycles; MAC latency sustained and one-beat; pass-through | 1000; at most 11; exactly 2 | 1000; 7 and 10; 2 | 1000; 7 and 10; 2 | r28e |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16; 100%, 99.7% | 16 of 16; 100%, 99.7% | r28e |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% | 96.7% and 90% (survivors 23, 95, 101) | r28e |
| bench on the final netlist (gatesim); equivalence to the RTL | passes; proved | 24 of 24; pass | 24 of 24; equiv and rtl pass | r28e |
| setup, func, SS / TT / FF (margin 8 ps at SS) | 0 or more | +12.0 / +255.6 / +309.2 ps | +10.1 / +186.4 / +253.4 ps | r28e |
| hold, func and shift, SS / TT / FF (margin 4 ps) | 0 or more | +17.6 / +12.1 / +3.3 ps | +17.2 / +8.6 / +2.1 ps | r28e |
| setup, shift mode, SS | 0 or more | +193.6 ps | +210.9 ps | r28e |
| port-register skew from the mean | 50 ps | 35.1 ps | 39.5 ps | r28e |
| clock slew at TT | at most 60 ps | 47.3 ps | 46.8 ps | r28e |
| static IR drop at SS | at most 3% per rail | 2.43% | 1.93% (12.1 mV) | r28e |
| wire length, vias | reported | 725,505 um, 826,202 | 747,496 um, 853,797 | r28e |
| placed cells, cell area, utilization | 40 to 55% | 76,512, 12,168 um2, 50.4% | 78,026, 12,422 um2, 51.0% | r28e |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | r28e |
| die, outline and pins | release 1.4's | 257.094 x 172.800 um | equal; the abstract equals release 1.4's byte for byte | r28 views |
| committed views equal to the rebuilt ones | within 1% | 7 of 7 | 7 of 7, equal | r28e |
| SRAM paths, SS setup and FF hold, every macro pin group (own check) | 8 ps and 4 ps | not measured (no gates) | setup +12.4 ps (u_txb1 wd_in), hold +6.1 ps (u_txb0 wd_in); gate enables +30.9 ps setup (u_txb2) | r28e; `scripts/check_macro_paths.tcl` |
| spare cells: share, farthest logic cell (own check) | 1 to 2%, at most 40 um | 1.57%, 38.7 um | 1.59% (123 groups), 29.7 um | r28e; `scripts/check_spares.tcl` |
| SLVT share; hold cells (own checks) | at most 35%; under 8% of cell area | 0%; 2.43% | 0%; 2.39% of cell area (2,914 cells) | r28e |
| global-route overflow (own check) | zero | zero | zero, 19.7% usage | r28 groute; `scripts/check_overflow.tcl` |
| scan chains (own check) | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 849 to 850, 71; all 16 shift | 850 to 851 flops on `clk`, 71 on `pclk`, spares included; all 16 shift | r28e; `scripts/scan_shift.sh` |
| no unknown control output after reset (four-state Icarus run) | none | none | none | r28e; `scripts/four_state.sh` |
| gate-level bench with the kit's cell models | passes | 24 of 24 | 24 of 24 runs | r28e; `make gate-sim` |
| builds of one commit from empty folders | equal | equal at every stage (r24, r24b) | r26 and r26b equal at all seven stages to routing (d44a476); r28 and r28b equal at all six stages to global route (76dc8da) | `scripts/stage_hashes.sh` |

## Closed and open

Closed in release 2.0:

* **STATUS.IDLE in the RTL**: release 1.4's patch folded into `rtl/`, `tb/`, `model/` and `tests/`;
  `signoff run --only lock` passes on main, and the bench and gate-level bench pass on release 2.0.
* **Power**: every power target of release 2.0 is met in run r28e: 7.550 mW at rest (28.0% of release 1.4's 26.978 mW), `leakage_power_mw` 1.384 mW (goal 1.517) and `power_mw` 64.61 mW (goal 70.0).
* **Threshold-voltage plan and recovery**: flops, clock gates and spares RVT from synthesis; the
  recovery stage of run r28e moved 5,150 cells to RVT, and its ECO moved none to LVT. Cells by
  threshold voltage and kind are in each stage's `vt_cells_*.rpt` and in the closure report.
* **The 126 router markers of run 23**: false, made by the checker's tiles (run record
  `runs/markers_126.txt`); the metal-only flow's rule check now counts only violations that both its
  own and a half-tile-moved tiling report, and is seen failing on a planted wire.
* **Pins** stay at release 1.4's positions (`flow/pin_positions.txt`), and the abstract equals release
  1.4's byte for byte.

Open:

* **Hold at FF: +2.1 ps**, under the 4 ps margin that release 2.0 aims at (sign-off's limit is 0),
  on the scan-in pin of `u_lane_odd.leaf_product[0][477]`, fed from `rxf_out_data[51]` over a bare wire
  between two RVT flops clocked 51 ps apart at FF (run r28e). The ECO's VT swaps cannot add delay
  there; a delay cell at the pin (a spare buffer by a metal-only change, or a larger scan-in hold
  margin in the flow) would. The run r28 of the commit before the ECO's clock-leaf repair ended
  SIGNOFF FAIL at -0.15 ps on the same pin.
* **`make signoff` in one command from an empty `build/`** was not run whole for release 2.0. Run r28b
  built 76dc8da from empty to global route, equal to run r28 at every stage; run r28 went on from
  placement, and run r28e reran the recovery, ECO, final stage and views on r28's routes at 1da0682,
  then ran `signoff run signoff/idetx.toml -j 8 --record` and the project's checks (`make -j3
  check-floorplan own-checks check-views gate-sim power-report`) side by side, as two commands. Their
  stages took 109 minutes in all (synthesis to global route 44 minutes in r28b, routing 42 in r28,
  recovery to views 24 in r28e), sign-off 37 minutes and the checks 29 minutes,
  about about 2 h 55 min in all. The twin comparison covers the stages to global route only.
* **Gates ahead of a unit's gates** (clock at rest) were not added; see the closure report, section
  Release 2.0, What limits further recovery.
* **Proofs against release 1.4** cover the four changed units with their macro models; the top level is
  argued, not proved (the lanes load H-power read data only in the cycle after a table read), and no
  proof runs with `scan_en` high.
* **The global-route stage's `fix_endpoint_hold` at 12 ps** ended OpenROAD on signal 11 (run r28's
  first attempt); it stays at 2 ps, with hold repair at 12 ps in its place.
* **Leakage at rest**: the project's report gives a larger leakage at SS than sign-off's
  `leakage_power_mw` (1.890 against 1.686 mW on release 1.4); the difference was not investigated.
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
`RECOVER_THREADS` (8) the recovery and `ECO_THREADS` (14) the ECO. At these counts two builds of one commit gave equal databases at every
stage on one machine, whose kernel reports `Intel(R) Xeon(R) Processor @ 2.00GHz` with fma, avx2 and
avx512f (runs r22 and r22b of release 1.2, r24 and r24b of release 1.3; for release 2.0, r26 and r26b to
routing and r28 and r28b to global route, the stages that both builds of each pair ran);
`scripts/stage_hashes.sh BUILD_A BUILD_B` compares two builds stage by stage. A clean-checkout run of
d78c884 (release 1.2) on a machine whose kernel reports AMD EPYC (avx2 and fma, no avx512f) also
repeated run r23: its synthesis, floorplan and placement hashes equal run r22's, its global-route and
ECO figures equal r23's, and its abstract and six timing models equal the committed views byte for
byte; that run ended SIGNOFF PASS in 108 minutes. Builds at other thread counts were not compared,
and the committed views equal only a build that repeats this one. `make signoff` of 3a18122 from a clean checkout and an empty `build/` took 4 h 32 min on 15 cores for
both releases 1.3 and 1.4. For release 2.0 the pieces measured in runs r28b, r28 and r28e add up to
about 2 h 55 min on 15 cores (stages 109 minutes, sign-off 37, the project's checks 29, most of them
in the gate-level bench); no single run of the whole command was timed. The run records are in
[runs/](runs/runs.csv).
