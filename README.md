# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of run r24: the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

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

Sign-off of these commits now ends with a `lock` failure on `tb/` alone, since the locked testbench is
that of release 2.0 (release 1.4's testbench, folded into main). Their sign-off records stand.

## Release 1.4

This commit is release 1.4 of idetx, and it is signed off. It adds STATUS.IDLE (*idetx interface*,
section IDLE; *idetx transmit integrity engine*, section Drain status) to release 1.3 as a metal-only
change: its RTL, testbench, model and unit-bench changes are `eco/idle.patch`, applied to a copy under
`build/eco/src`, since the frozen RTL stays as it is. `make idle-eco` checks that the rebuilt base
equals run r24's stage by stage (`eco/base_hashes.txt`), connects 16 spare gates (8 NAND2, 5 NOR2,
an OAI21 and 2 AO22) and moves one existing pin (the D input of `reg_rdata[2]`), then routes the 44
changed nets in the database; the router moved 11 other nets, two clock leaf nets among them, and its
rule check finds no violation that the base does not have. No cell is added, moved or resized; the
wiring differs on M2 to M6 and V1 to V5 only.

Run 23e: `make signoff-idle SIGNOFF_CORES=10 SIGNOFF_ARGS=--record` on the change of run 23d (stage
inputs of commit 1ea0fb2, on run r24's base) ends **SIGNOFF PASS**: 30 checks pass, `frozen` among
them (11 of 11 items: ports, pins, pin order, outline, clock tree, placement and base layers kept, M8,
M9, V7 and V8 untouched), and `antenna`, `levels`, `faults` and `record` have nothing to judge (the run
wrote its rows of `runs/signoff.csv`). `make own-checks-idle` (8 of 8) and `make gate-sim-idle` (24 of
24, the IDLE tests among them) pass on the same database and netlist. The committed views of the
change are under `views/idle/`. The run record is [runs/23](runs/23-idle-eco.rst).

The first whole sign-off of the change (run 23c) failed `routing` and `drc` with 23 corner and
end-of-line spacing violations between the rerouted nets and held neighbours, from an earlier method
that routed the change in a scratch session with every other wire held; the stage now routes in the
database, and run 23e passed both.

## Release 1.3

Release 1.3 (commit 0283dee) is signed off. It adds 119 groups of spare cells to the
base (*idetx transmit integrity engine*, section Spare cells): 13 LVT cells and a tie cell each,
1.57% of the cell area, with every logic cell within 38.7 um of a spare of each kind. The RTL is
release 1.2's. The figures come from the whole sign-off run r24: `make handoff-views` from an empty
`build/` at commit c4bbae4, then `make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` at commit
bee6134, which adds the views of that build (no stage input changed, and every stage reported
`up to date`). Run r24 ends **SIGNOFF PASS**: 29 checks pass, and `frozen`, `antenna`, `levels`,
`faults` and `record` have nothing to judge (the run wrote `runs/signoff.csv`). The project's own
checks, the spare-cell check among them, and `make gate-sim` pass in the same `make signoff`.
`signoff/pending` is empty. The run record is [runs/22](runs/22-release-1.3.rst).

Run r24b, a second build of c4bbae4 side by side with r24 from an empty folder, gave equal databases
at every stage and equal views byte for byte, so release 1.4 can start from a base that rebuilds
exactly.

## Targets and measured results

Each figure names the run that made it. Sign-off run r24 ran on commit bee6134; the project's own
checks ran on the same database in the same `make signoff`.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| output beats per 1000 cycles, sustained workload | 1000 | 1000 | r24 |
| MAC latency, sustained workload | at most 11 | 7 | r24 |
| MAC latency, back-to-back one-beat TLPs | at most 11 | 10 | r24 |
| pass-through latency | exactly 2 | 2 | r24 |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16 items; 100% lines, 99.7% branches | r24 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (survivors 23, 95, 101) | r24 |
| bench on the final netlist (gatesim) | passes | passes, 24 of 24 items | r24 |
| final netlist equal to the synthesized netlist and the RTL | proved | equiv and rtl pass | r24 |
| die area (frozen outline) | at most 44,430 um2 | 44,426 um2 (257.094 x 172.800 um) | r24 |
| utilization | 40 to 55% | 50.42% | r24; `scripts/check_utilization.tcl` |
| setup, func, SS / TT / FF (margin 8 ps at SS) | 0 or more | +12.0 / +255.6 / +310.7 ps | r24 |
| hold, func and shift, SS / TT / FF (margin 4 ps) | 0 or more | +17.6 / +12.2 / +4.8 ps | r24 |
| setup, shift mode, SS | 0 or more | +193.7 ps | r24 |
| port-register skew from the mean | 50 ps | 35.1 ps at SS, 24.4 at TT, 21.8 at FF | r24 |
| clock slew at TT | at most 60 ps | 47.3 ps | r24 |
| data slew (margin 10 ps) | at most 320 ps | 288.8 ps at SS | r24 |
| static IR drop at SS | at most 3% per rail | 2.43% VDD (15.3 mV), 2.10% VSS (13.2 mV) | r24 |
| power, sustained workload | reported | 73.7 mW (macros an estimate) | r24 |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | r24 |
| committed views equal to the rebuilt ones | within 1% | 7 of 7, equal | r24 |
| constraints (sdc, constrained, exceptions) | pass | pass | r24 |
| spare cells: share of cell area, farthest logic cell from each kind | 1 to 2%, at most 40 um | 1.57% (119 groups), 38.7 um | r24 database, `scripts/check_spares.tcl` |
| SLVT share of cells | at most 35% | 0% | r24 database, `scripts/check_slvt.tcl` |
| hold cells | under 8% of cell area | 2.43% (2,898 cells) | r24 database, `scripts/check_hold_buffers.tcl` |
| global-route overflow | zero on every layer | zero, 19.22% usage | r24 database, `scripts/check_overflow.tcl` |
| scan chains | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 849 to 850 flops, 71 on `pclk`, spares included; all 16 shift | r24 netlist, `scripts/scan_shift.sh` |
| no unknown control output after reset (Icarus, four-state) | none | none | r24 run, `scripts/four_state.sh` |
| gate-level bench with the kit's cell models | passes | passes, 24 of 24 runs | r24 netlist, `make gate-sim` |
| builds of one commit from empty folders | equal | equal at every stage, views equal byte for byte | r24, r24b; `scripts/stage_hashes.sh` |

### Release 1.4 (run 23e)

Sign-off run 23e judged the change of run 23d (stage inputs of commit 1ea0fb2 on run r24's base);
the project's own checks and `make gate-sim-idle` ran on the same database and netlist. Targets that
the change cannot move (die area, cell count, utilization, SLVT share, hold cells, global-route
overflow, chains) read as in run r24 and are not repeated.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| output beats per 1000 cycles; MAC latency sustained and one-beat; pass-through | 1000; at most 11; exactly 2 | 1000; 7 and 10; 2 | 23e |
| testbench (patched), coverage | every run passes; 90% lines and branches | 16 of 16 items; 100% lines, 99.7% branches | 23e |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (survivors 23, 95, 101) | 23e |
| bench on the synthesized and the final netlist (gatesim) | passes | 24 of 24 items | 23e |
| final netlist equal to the patched RTL | proved | equiv and rtl pass | 23e |
| frozen: ports, pins, pin order, outline, clock tree, placement, base layers; M8, M9, V7, V8 | no change | 11 of 11 items unchanged; 0 cells added, removed, resized or moved | 23e |
| setup, func, SS / TT / FF (margin 8 ps at SS) | 0 or more | +12.0 / +255.6 / +309.2 ps | 23e |
| hold, func and shift, SS / TT / FF (margin 4 ps) | 0 or more | +17.6 / +12.1 / **+3.3** ps (under the margin, see Open) | 23e |
| setup, shift mode, SS | 0 or more | +193.6 ps | 23e |
| port-register skew from the mean | 50 ps | 35.1 ps at SS, 24.5 at TT, 21.8 at FF | 23e |
| clock slew at TT; data slew (margin 10 ps) | at most 60 ps; at most 320 ps | 47.3 ps; 288.9 ps at SS | 23e |
| static IR drop at SS | at most 3% per rail | 2.43% VDD, 2.10% VSS | 23e |
| power, sustained workload | reported | 73.7 mW (macros an estimate) | 23e |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 23e |
| committed views (`views/idle/`) equal to the rebuilt ones | within 1% | 7 of 7, equal | 23e |
| spare cells left free: ties, open outputs, distance | every unused spare tied and unloaded | 16 taken, the rest tied and unloaded | 23d database, `make own-checks-idle` |
| own checks on the changed layout | pass | 8 of 8 | 23d database, `make own-checks-idle` |
| gate-level bench with the kit's cell models, IDLE tests included | passes | 24 of 24 runs | 23d netlist, `make gate-sim-idle` |

## Closed and open

Closed since release 1.3 (run r24):

* **Release 1.4**: STATUS.IDLE as a metal-only change, signed off (run 23e), with the project's own
  checks and the gate-level bench on the changed layout; `make signoff` now builds and signs off both
  releases, and `make signoff-release-1.3` and `make signoff-release-1.4` each one.

Closed in release 1.3 (run r24):

* **Spare cells**: the base holds 119 spare groups, measured by `scripts/check_spares.tcl` in the
  project's own checks (which `scripts/check_spares_faults.sh` shows failing on six planted faults),
  with every release 1.2 target and margin kept (setup +12.0 ps at SS, hold +4.8 ps at FF, data slew
  31.2 ps under the limit).

Open:

* Hold at FF in release 1.4 is +3.3 ps, under the 4 ps margin that closure aimed at (sign-off's
  limit is 0), on the input path from `tl_data[150]` to `s1_data[150]`, whose cells and wires the
  change did not touch. The input budgets count from a register clock pin near the mean clock arrival;
  the two rerouted clock leaf nets moved the mean by 0.02 ps, and sign-off then took a register whose
  clock arrives 1.5 ps earlier at FF as the reference (run record runs/23, section Sign-off of release
  1.4). Release 1.3 had +4.8 ps on the same path. A spare buffer in the path would add delay without a
  new cell; it was not done.
* `make signoff` in one command from an empty `build/` was not run whole. Run r25 rebuilt the base
  from an empty `build/` (`make handoff-views` at d51bff6): all nine stages equal run r24's hashes
  and the seven committed views equal byte for byte. Its sign-off of release 1.3 was stopped for
  memory (run r24 signed off equal stages), and `make signoff-release-1.4 IDLE_THREADS=12` at 0e5a2ee
  on it gave a change equal to run 23d's byte for byte (DEF, netlist, reports; `scripts/stage_hashes.sh`
  on the idle stage), and its sign-off ends SIGNOFF PASS (31 passed, `record` within 2% of run 23e's
  figures, equal slacks); in the same `make`, `check-views-idle` and `own-checks-idle` (8 of 8) passed,
  and `gate-sim-idle` had passed 22 of its 24 runs, with the two `test=rate` runs still going, when this
  was written.
* Mutant 95 (the release queue holding two MACs) is neither reached in simulation nor proved
  unreachable: directed runs, a whole-core search and a proof on the transmit buffer alone with
  stated input rules were tried (tb/README.rst, section Mutants).
* The worst setup path at SS (+12.0 ps) ends at a data input of an SRAM macro, whose timing view is
  typical only, so that figure is an estimate.

## Building

The tools are the ones installed on the build machine: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and is not
committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, unit benches, the four-state Icarus run, `signoff run --only lock,design,bench,coverage,mutants`, release 1.4's patched testbench through `--only lock,design,bench`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make signoff` | both releases: `make signoff-release-1.3`, then `make signoff-release-1.4`; either failure fails it |
| `make signoff-release-1.3` | every stage to GDS, the hand-off views, the whole `signoff run signoff/idetx.toml` and the project's own checks (`check-floorplan`, `own-checks`, `check-views`, `gate-sim`) |
| `make signoff-release-1.4` | the base through `make final`, the change (`make idle-eco`), its hand-off views, the whole `signoff run signoff/idetx-idle.toml` and the project's checks on the changed layout (`check-views-idle`, `own-checks-idle`, `gate-sim-idle`) |
| `make handoff` | the hand-off views of the final database under `build/flow/handoff/` and their checks; `make views` copies the abstract and the timing models into `views/` |
| `make synth` ... `make final` | the flow, one database a stage under `build/flow/` (synth, floorplan, place, scan, clock, groute, route, eco, final); each stage reruns only when the content of its inputs changes |
| `make ir-estimate` | the flow's static IR estimate of the grid on the placed database |
| `make check-spares-faults` | the spare-cell check on six faults planted in copies of the final database |
| `make eco-src`, `make eco-synth` | release 1.4's sources: `eco/idle.patch` applied to a copy under `build/eco/src`, and that copy synthesized |
| `make idle-eco` | release 1.4's metal-only change on the base's final database, under `build/flow/idle/` |
| `make handoff-views-idle`, `make views-idle` | release 1.4's hand-off views under `build/flow/handoff_idle/`; `make views-idle` checks them and copies the abstract and the timing models into `views/idle/` |
| `make signoff-idle` | sign-off of release 1.4 alone (`signoff/idetx-idle.toml`) |

`THREADS` (8) pins the stages up to global route, `ROUTE_THREADS` (14) detailed routing and
`ECO_THREADS` (14) the ECO. At these counts two builds of one commit gave equal databases at every
stage on one machine, whose kernel reports `Intel(R) Xeon(R) Processor @ 2.00GHz` with fma, avx2 and
avx512f (runs r22 and r22b of release 1.2, r24 and r24b of release 1.3);
`scripts/stage_hashes.sh BUILD_A BUILD_B` compares two builds stage by stage. A clean-checkout run of
d78c884 (release 1.2) on a machine whose kernel reports AMD EPYC (avx2 and fma, no avx512f) also
repeated run r23: its synthesis, floorplan and placement hashes equal run r22's, its global-route and
ECO figures equal r23's, and its abstract and six timing models equal the committed views byte for
byte; that run ended SIGNOFF PASS in 108 minutes. Builds at other thread counts were not compared,
and the committed views equal only a build that repeats this one. A whole `make signoff` from an empty `build/` takes about three hours on 15
cores, most of it in detailed routing, sign-off and `make gate-sim`. The run records are in
[runs/](runs/runs.csv).
