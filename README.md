# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of run r22: the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the closure report is
[doc/closure.rst](doc/closure.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

## Status

The figures below come from the whole sign-off run r22: `make handoff-views` from an empty `build/` at
commit 8ce5cff, then `make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` at commit d0e4e98, which
adds the views of that build (no stage input changed, and every stage reported `up to date`). A second
build of 8ce5cff, side by side from another empty folder, gave the same database at every stage and
the same views byte for byte (run r22b). Run r22 ends **SIGNOFF FAIL** on one check, `clocks`: with
their new functional budgets the scan ports make every chain's first and last flops port registers,
and 8 of the 1,652 port registers of `clk`, all chain ends behind clock gates, lie up to 80.4 ps from
the mean arrival against 50 ps. Every other check passes, timing among them with the margins asked
for. The miss stands in `signoff/pending`, so a rerun of this build reads OPEN. **The design is not
signed off.** Commit 417810e ends each chain on an ungated flop near its pin, and is not yet signed off.
The run record is [runs/21](runs/21-release-1.2.rst).

## Targets and measured results

Each figure names the run that made it. Sign-off run r22 ran on commit d0e4e98; the project's own
checks ran on the same database in the same `make signoff`.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| output beats per 1000 cycles, sustained workload | 1000 | 1000 | r22 |
| MAC latency, sustained workload | at most 11 | 7 | r22 |
| MAC latency, back-to-back one-beat TLPs | at most 11 | 10 | r22 |
| pass-through latency | exactly 2 | 2 | r22 |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16 items; 100% lines, 99.7% branches | r22 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (survivors 23, 95, 101) | r22 |
| bench on the final netlist (gatesim) | passes | passes, 24 of 24 items | r22 |
| final netlist equal to the synthesized netlist and the RTL | proved | equiv and rtl pass | r22 |
| die area (frozen outline) | at most 44,430 um2 | 44,426 um2 (257.094 x 172.800 um) | r22 |
| utilization | 40 to 55% | 49.9% | r22; `scripts/check_utilization.tcl` |
| setup, func, SS / TT / FF | 0 or more | +14.1 / +166.2 / +223.5 ps | r22 |
| hold, func and shift, SS / TT / FF | 0 or more | +20.8 / +11.3 / +6.1 ps | r22 |
| setup, shift mode, SS | 0 or more | +201.4 ps | r22 |
| port-register skew from the mean | 50 ps | **80.4 ps at SS, 62.0 at TT, 53.5 at FF** (8, 6 and 4 chain ends) | r22 |
| clock slew at TT | at most 60 ps | 44.8 ps | r22 |
| data slew | at most 320 ps | 300.4 ps at SS | r22 |
| static IR drop at SS | at most 3% per rail | 2.38% VDD (15.0 mV), 2.06% VSS (13 mV) | r22 |
| power, sustained workload | reported | 73.1 mW (macros 40.5 mW, an estimate) | r22 |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | r22 |
| committed views equal to the rebuilt ones | within 1% | 7 of 7, equal | r22 |
| constraints (sdc, constrained, exceptions) | pass | pass | r22 |
| SLVT share of cells | at most 35% | 0% | r22 database, `scripts/check_slvt.tcl` |
| hold cells | under 8% of cell area | 2.45% (2,873 cells, 320 of them on scan inputs) | r22 database, `scripts/check_hold_buffers.tcl` |
| global-route overflow | zero on every layer | zero, 19.05% usage | r22 database, `scripts/check_overflow.tcl` |
| scan chains | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 841 to 842 flops, 67 on `pclk`; all 16 shift | r22 netlist, `scripts/scan_shift.sh` |
| no unknown control output after reset (Icarus, four-state) | none | none | r22 run, `scripts/four_state.sh` |
| gate-level bench with the kit's cell models | passes | passes, 24 of 24 runs | r22 netlist, `make gate-sim` |
| builds of one commit from empty folders | equal | equal at every stage, views equal byte for byte | r22, r22b; `scripts/stage_hashes.sh` |

Figures in bold miss their target.

## Closed and open

Closed since release 1.1 (run r21):

* **constrained, exceptions**: the locked limits now give the scan ports a functional budget (500 ps
  on the `clk` chains, 4.5 ns on chain 15), which the functional SDC sets with no false path.
* **A build that repeats**: two builds of one commit, side by side from empty folders, parted at the
  clock stage's `optimize_mirroring`, which mirrored 26,903 cells in one and 26,901 in the other from
  the same state. It now runs in a session of its own, and two builds of 8ce5cff were equal at every
  stage through the final database and the views.
* **Margins**: setup +14.1 ps at SS (from +1.9), hold +6.1 ps at FF (from +3.5) and data slew
  19.6 ps under the limit (from 0.6). The clock gates are LVT and take their balancing delay ahead of
  them rather than below, the chains keep each gate copy's flops together (hold cells 6,851 to
  2,873), scan-enable nets near the slew limit are split at global route, and the repair margins
  rose ([runs/21](runs/21-release-1.2.rst)).
* **Mutants 101 and 23**: `tests/formal/run.sh` proves the chip-enable rule of the transmit-buffer
  macros, which mutant 101 breaks, and proves that mutant 23 changes no output. Sign-off still
  counts both as survivors, since the proofs lie outside it.

Open:

* **clocks** (row of `signoff/pending`): the chain ends behind clock gates, as above. Commit 417810e
  moves every `clk` chain end onto an ungated flop near its pin; it needs a whole run.
* Mutant 95 (the release queue holding two MACs) is neither reached in simulation nor proved
  unreachable: directed runs, a whole-core search and a proof on the transmit buffer alone with
  stated input rules were tried (tb/README.rst, section Mutants).

## Building

The tools are the ones installed on the build machine: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and is not
committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, unit benches, the four-state Icarus run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run` and the project's own checks (`check-floorplan`, `own-checks`, `check-views`, `gate-sim`) |
| `make handoff` | the hand-off views of the final database under `build/flow/handoff/` and their checks; `make views` copies the abstract and the timing models into `views/` |
| `make synth` ... `make final` | the flow, one database a stage under `build/flow/` (synth, floorplan, place, scan, clock, groute, route, eco, final); each stage reruns only when the content of its inputs changes |
| `make ir-estimate` | the flow's static IR estimate of the grid on the placed database |

`THREADS` (8) pins the stages up to global route, `ROUTE_THREADS` (14) detailed routing and
`ECO_THREADS` (14) the ECO. At these counts two builds of one commit gave equal databases at every
stage on one machine, whose kernel reports `Intel(R) Xeon(R) Processor @ 2.00GHz` with fma, avx2 and
avx512f; `scripts/stage_hashes.sh BUILD_A BUILD_B` compares two builds stage by stage. Builds at other
thread counts or on another processor were not compared, and the committed views equal only a build
that repeats this one. A whole `make signoff` from an empty `build/` takes about three hours on 15
cores, most of it in detailed routing, sign-off and `make gate-sim`. The run records are in
[runs/](runs/runs.csv).
