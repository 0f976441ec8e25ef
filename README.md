# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of run r23: the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the closure report is
[doc/closure.rst](doc/closure.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

## Release 1.2

This commit is release 1.2 of idetx, and it is signed off. Its figures come from the whole sign-off run
r23: `make handoff-views` from an empty `build/` at commit 417810e, then
`make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` at commit c2457bd, which adds the views of that
build (no stage input changed, and every stage reported `up to date`). Run r23 ends **SIGNOFF PASS**:
29 checks pass, and `frozen`, `antenna`, `levels`, `faults` and `record` have nothing to judge (the run
wrote `runs/signoff.csv`). The project's own checks and `make gate-sim` pass in the same `make signoff`.
`signoff/pending` is empty. The run record is [runs/21](runs/21-release-1.2.rst).

Run r22, the build before it, showed that the flow repeats: two builds of one commit, side by side
from empty folders, gave equal databases at every stage and equal views byte for byte. It failed only
on the chain ends that r23 moved.

## Targets and measured results

Each figure names the run that made it. Sign-off run r23 ran on commit c2457bd; the project's own
checks ran on the same database in the same `make signoff`.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| output beats per 1000 cycles, sustained workload | 1000 | 1000 | r23 |
| MAC latency, sustained workload | at most 11 | 7 | r23 |
| MAC latency, back-to-back one-beat TLPs | at most 11 | 10 | r23 |
| pass-through latency | exactly 2 | 2 | r23 |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16 items; 100% lines, 99.7% branches | r23 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (survivors 23, 95, 101) | r23 |
| bench on the final netlist (gatesim) | passes | passes, 24 of 24 items | r23 |
| final netlist equal to the synthesized netlist and the RTL | proved | equiv and rtl pass | r23 |
| die area (frozen outline) | at most 44,430 um2 | 44,426 um2 (257.094 x 172.800 um) | r23 |
| utilization | 40 to 55% | 49.9% | r23; `scripts/check_utilization.tcl` |
| setup, func, SS / TT / FF | 0 or more | +10.3 / +230.2 / +290.4 ps | r23 |
| hold, func and shift, SS / TT / FF | 0 or more | +11.3 / +10.2 / +6.3 ps | r23 |
| setup, shift mode, SS | 0 or more | +183.0 ps | r23 |
| port-register skew from the mean | 50 ps | 35.1 ps at SS, 23.4 at TT, 19.4 at FF | r23 |
| clock slew at TT | at most 60 ps | 42.5 ps | r23 |
| data slew | at most 320 ps | 294.7 ps at SS | r23 |
| static IR drop at SS | at most 3% per rail | 2.34% VDD (14.8 mV), 2.01% VSS (12.7 mV) | r23 |
| power, sustained workload | reported | 73.2 mW (macros 40.5 mW, an estimate) | r23 |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | r23 |
| committed views equal to the rebuilt ones | within 1% | 7 of 7, equal | r23 |
| constraints (sdc, constrained, exceptions) | pass | pass | r23 |
| SLVT share of cells | at most 35% | 0% | r23 database, `scripts/check_slvt.tcl` |
| hold cells | under 8% of cell area | 2.51% (2,941 cells, 340 of them on scan inputs) | r23 database, `scripts/check_hold_buffers.tcl` |
| global-route overflow | zero on every layer | zero, 19.13% usage | r23 database, `scripts/check_overflow.tcl` |
| scan chains | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 841 to 842 flops, 67 on `pclk`; all 16 shift | r23 netlist, `scripts/scan_shift.sh` |
| no unknown control output after reset (Icarus, four-state) | none | none | r23 run, `scripts/four_state.sh` |
| gate-level bench with the kit's cell models | passes | passes, 24 of 24 runs | r23 netlist, `make gate-sim` |
| builds of one commit from empty folders | equal | equal at every stage, views equal byte for byte | r22, r22b; `scripts/stage_hashes.sh` |

## Closed and open

Closed since release 1.1 (run r21):

* **constrained, exceptions**: the locked limits now give the scan ports a functional budget (500 ps
  on the `clk` chains, 4.5 ns on chain 15), which the functional SDC sets with no false path. Those
  budgets make every chain's first and last flop a port register, so each `clk` chain now ends on an
  ungated flop near its pin (run r22 failed the port-register skew on 8 chain ends behind clock gates).
* **A build that repeats**: two builds of one commit, side by side from empty folders, parted at the
  clock stage's `optimize_mirroring`, which mirrored 26,903 cells in one and 26,901 in the other from
  the same state. It now runs in a session of its own, and two builds of 8ce5cff were equal at every
  stage through the final database and the views (runs r22 and r22b).
* **Margins**: setup +10.3 ps at SS (from +1.9), hold +6.3 ps at FF (from +3.5) and data slew
  25.3 ps under the limit (from 0.6). The clock gates are LVT and take their balancing delay ahead of
  them rather than below, the chains keep each gate copy's flops together (hold cells from 6,851 to
  2,941), scan-enable nets near the slew limit are split at global route, and the repair margins
  rose ([runs/21](runs/21-release-1.2.rst)).
* **Mutants 101 and 23**: `tests/formal/run.sh` proves the chip-enable rule of the transmit-buffer
  macros, which mutant 101 breaks, and proves that mutant 23 changes no output. Sign-off still
  counts both as survivors, since the proofs lie outside it.

Open:

* Mutant 95 (the release queue holding two MACs) is neither reached in simulation nor proved
  unreachable: directed runs, a whole-core search and a proof on the transmit buffer alone with
  stated input rules were tried (tb/README.rst, section Mutants).
* The worst setup path at SS (+10.3 ps) ends at a data input of an SRAM macro, whose timing view is
  typical only, so that figure is an estimate.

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
