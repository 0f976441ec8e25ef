# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros, on a frozen die of 257.094 x 172.800 um.

![Routed layout of run r18: the seven SRAMs in dark grey along the south edge, signal wires M2 to M7](runs/layout_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the closure report is
[doc/closure.rst](doc/closure.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

## Release 1.0

This commit is release 1.0 of idetx. Its figures come from the whole sign-off run r18 of commit
e73dac5 (RTL f303e1a), made by `make final`, `make views` and `signoff run signoff/idetx.toml -j 14`
on the frozen outline. **The release is not signed off**: run r18 ends FAIL, and each miss stands in
`signoff/pending` with its figure and cause. The closure report is [doc/closure.rst](doc/closure.rst),
and the run record is [runs/18](runs/18-closure-grid-clock.rst).

## Targets and measured results

Each figure names the run that made it. Sign-off run r18 ran on commit e73dac5 and wrote
`build/signoff/r18/report.json`; the project's own checks ran on the same database.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| output beats per 1000 cycles, sustained workload | 1000 | 1000 | r18 |
| MAC latency, sustained workload | at most 11 | 7 | r18 |
| MAC latency, back-to-back one-beat TLPs | at most 11 | 10 | r18 |
| pass-through latency | exactly 2 | 2 | r18 |
| testbench, coverage | every run passes; 90% lines and branches | 16 of 16 items; 100% lines, 99.7% branches | r18 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (survivors 23, 95, 101) | r18 |
| bench on the final netlist (gatesim) | passes | passes, 24 of 24 items | r18 |
| final netlist equal to the synthesized netlist and the RTL | proved | equiv and rtl pass | r18 |
| die area (frozen outline) | at most 44,430 um2 | 44,426 um2 (257.094 x 172.800 um) | r18 |
| utilization | 40 to 55% | 51.0% | r18; `scripts/check_utilization.tcl` |
| setup at SS, func | 0 or more | **-15.8 ps**, 17 endpoints | r18 |
| hold, func and shift, SS / TT / FF | 0 or more | **-7.4 / -2.4 / -3.8 ps** (6, 2 and 5 scan inputs) | r18 |
| setup, shift mode, SS | 0 or more | +200.6 ps | r18 |
| port-register skew from the mean | 50 ps | 37.4 ps at SS, 26.9 at TT, 22.7 at FF | r18 |
| clock slew at TT | at most 60 ps | 43.4 ps | r18 |
| static IR drop at SS | at most 3% per rail | 2.33% VDD (14.6 mV), 2.00% VSS (12.6 mV) | r18 |
| power, sustained workload | reported | 72.9 mW (macros 40.5 mW) | r18 |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | r18 |
| slew, capacitance, fanout | within limits | within limits | r18 |
| constraints (sdc, constrained, exceptions) | pass | sdc passes; **constrained and exceptions fail** on the scan ports in func mode | r18 |
| SLVT share of cells | at most 35% | 0% | r18 database, `scripts/check_slvt.tcl` |
| hold cells | under 8% of cell area | 5.64% (6,851 cells, 6,850 of them HB4xp67) | r18 database, `scripts/check_hold_buffers.tcl` |
| global-route overflow | zero on every layer | zero, 18.83% usage | r18 database, `scripts/check_overflow.tcl` |
| scan chains | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 841 to 842 flops, 67 on `pclk`; all 16 shift | r18 database, `scripts/scan_shift.sh` |
| no unknown control output after reset (Icarus, four-state) | none | none | `scripts/four_state.sh` |
| gate-level bench with the kit's cell models | passes | passes, 24 of 24 runs | r18 netlist, `make gate-sim` |

Figures in bold miss their target.

## Closed and open

Closed since run r16eco ([runs/17](runs/17-second-full-signoff.rst)):

* **Static IR drop**, from 5.22% and 8.07% to 2.33% and 2.00%. The M8 and M9 mesh is now 1.7 um
  straps at 5.556 um for each rail, and both rails' bumps share one 25 um lattice fitted to the core.
* **Gate-level bench**: the testbench now drives every input of the design from a module process, and
  sign-off's gatesim passes on the synthesized and the final netlist
  ([runs/19](runs/19-gate-level-bench.rst)).
* **Clock slew** at TT, from 62.3 to 43.4 ps, and the register clock balancing no longer runs away
  on a new tree ([runs/18](runs/18-closure-grid-clock.rst)).
* **Hold cells**: hold repair uses the kit's hold cells alone, 6,851 cells in place of 10,967 BUFx2.
* **Mutants 28 and 109** are caught by the apb run. Survivors 23, 95 and 101 are listed in
  [tb/README.rst](tb/README.rst) with the reason no port shows them.
* The outline is frozen, and the views, the closure report and the integration notes are built and
  written.

Open, each a row of `signoff/pending`:

* **slack**: setup at SS misses by 15.8 ps on 17 endpoints, from the copies of `u_ll_tx.send_slot` to
  `ll_data`, and hold by 7.4 ps at SS, 2.4 ps at TT and 3.8 ps at FF on a few scan inputs. Three ECOs
  on the routed database failed or made setup worse (runs/18), so the ECO stage passes the routed
  database through.
* **constrained, exceptions**: the functional SDC cuts the scan ports with false paths, since the
  specification gives them no functional budget. Sign-off then finds ports without delays and false
  paths that match no path.
* **record**: no `--record` run, since the flow is not signed off.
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
`ECO_THREADS` (14) the ECO, since results repeat exactly only at a fixed count. A whole `make signoff`
from an empty `build/` takes about three and a half hours on 15 cores, most of it in detailed routing, sign-off and `make gate-sim`. The run records are in [runs/](runs/runs.csv).
