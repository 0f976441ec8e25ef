# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of run r21: the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the closure report is
[doc/closure.rst](doc/closure.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

## Release 1.1

This commit is release 1.1 of idetx. Its figures come from the whole sign-off run r21, made by
`make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` on commit 717f297, in a clone whose `build/`
started empty (the stages up to the route were built at 61a89c4, whose stage inputs are the same).
Run r21 ends **SIGNOFF OPEN**: 27 checks pass, timing among them, and only `constrained` and
`exceptions` stay open, on the scan ports in the functional mode, whose reason stands in
`signoff/pending`. **The release is not signed off.** The closure report is
[doc/closure.rst](doc/closure.rst), and the run record is [runs/20](runs/20-vt-eco.rst).

## Targets and measured results

Each figure names the run that made it. Sign-off run r21 ran on commit 717f297; the project's own
checks ran on the same database in the same `make signoff`.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| output beats per 1000 cycles, sustained workload | 1000 | 1000 | r21 |
| MAC latency, sustained workload | at most 11 | 7 | r21 |
| MAC latency, back-to-back one-beat TLPs | at most 11 | 10 | r21 |
| pass-through latency | exactly 2 | 2 | r21 |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16 items; 100% lines, 99.7% branches | r21 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (survivors 23, 95, 101) | r21 |
| bench on the final netlist (gatesim) | passes | passes, 24 of 24 items | r21 |
| final netlist equal to the synthesized netlist and the RTL | proved | equiv and rtl pass | r21 |
| die area (frozen outline) | at most 44,430 um2 | 44,426 um2 (257.094 x 172.800 um) | r21 |
| utilization | 40 to 55% | 51.0% | r21; `scripts/check_utilization.tcl` |
| setup, func, SS / TT / FF | 0 or more | +1.9 / +210.0 / +271.4 ps | r21 |
| hold, func and shift, SS / TT / FF | 0 or more | +8.9 / +7.1 / +3.5 ps | r21 |
| setup, shift mode, SS | 0 or more | +204.6 ps | r21 |
| port-register skew from the mean | 50 ps | 37.5 ps at SS, 28.1 at TT, 23.3 at FF | r21 |
| clock slew at TT | at most 60 ps | 48.6 ps | r21 |
| data slew | at most 320 ps | 319.4 ps at FF (one scan-enable net) | r21 |
| static IR drop at SS | at most 3% per rail | 2.34% VDD (14.8 mV), 2.01% VSS (12.7 mV) | r21 |
| power, sustained workload | reported | 73.0 mW (macros 40.5 mW, an estimate) | r21 |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | r21 |
| committed views equal to the rebuilt ones | within 1% | 7 of 7 | r21 |
| constraints (sdc, constrained, exceptions) | pass | sdc passes; **constrained and exceptions open** on the scan ports in func mode | r21 |
| SLVT share of cells | at most 35% | 0% | r21 database, `scripts/check_slvt.tcl` |
| hold cells | under 8% of cell area | 5.64% (6,851 cells, 6,850 of them HB4xp67) | r21 database, `scripts/check_hold_buffers.tcl` |
| global-route overflow | zero on every layer | zero, 18.83% usage | r21 database, `scripts/check_overflow.tcl` |
| scan chains | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 841 to 842 flops, 67 on `pclk`; all 16 shift | r21 netlist, `scripts/scan_shift.sh` |
| no unknown control output after reset (Icarus, four-state) | none | none | r21 run, `scripts/four_state.sh` |
| gate-level bench with the kit's cell models | passes | passes, 24 of 24 runs | r21 netlist, `make gate-sim` |

Figures in bold miss their target.

## Closed and open

Closed since release 1.0 (run r18):

* **Setup and hold** at every corner in both modes. The ECO stage repairs the routed database by
  threshold-voltage swaps alone: LVT and RVT cells of one name share outline and pins, so no cell
  moves and no wire changes, the clock nets included. Setup paths within 8 ps go from RVT to LVT,
  launching flops of hold paths within 4 ps from LVT to RVT where setup allows, and drivers of pins
  within 10 ps of the slew limit to LVT ([runs/20](runs/20-vt-eco.rst)). On r18's database this took
  setup from -15.8 to +2.7 ps (run r19); on the rebuilt database from -17.2 to +1.9 ps (run r21).
* **record**: run r21 wrote `runs/signoff.csv`.
* The committed views are those of r21's build: the stock tools do not repeat a route exactly at a
  fixed thread count (the rebuild first differs at the clock stage's `optimize_mirroring`), so the
  views can equal only the build that wrote them.

Open:

* **constrained, exceptions** (rows of `signoff/pending`): the functional SDC cuts the scan ports with
  false paths, since the specification gives them no functional budget. Sign-off then finds ports
  without delays and false paths that match no path. Three SDCs were tried: with budgets the sdc
  check fails; with the false paths constrained and exceptions fail; with neither, constrained alone
  fails ([runs/20](runs/20-vt-eco.rst)). The locked limits give the scan ports a budget only in shift
  mode, so no functional SDC passes all three checks.
* The margins are small: setup +1.9 ps at SS on a clock-gate enable path whose gate is clocked 216 ps
  before the launching flop, hold +3.5 ps at FF, and 0.6 ps of data slew on one scan-enable net of 38
  loads. Earlier gated leaves in the tree and a buffered scan-enable net would give more.
* Mutants 23, 95 and 101 survive; no port shows them.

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
`ECO_THREADS` (14) the ECO; at a fixed count the results repeat closely but not exactly (runs/20). A whole `make signoff`
from an empty `build/` takes about three and a half hours on 15 cores, most of it in detailed routing, sign-off and `make gate-sim`. The run records are in [runs/](runs/runs.csv).
