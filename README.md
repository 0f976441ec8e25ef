# idetx

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It encrypts the payload of each TLP with AES-256-GCM keystream from the neighboring AES
counter pipeline, computes the 96-bit MAC over the header and the ciphertext with two Karatsuba GHASH
lanes, holds the TLP in a 512-beat transmit buffer until its MAC is written and the link layer has credit,
and sends it on a 256-bit link-layer port at one beat per cycle. It also carries the receive flit bus
across the block through two register stages. The block is SystemVerilog, hardened flat in ASAP7 at
1.0 GHz with seven SRAM macros.

![Routed layout of run probe (runs/14): the seven SRAMs in dark grey, signal wires M2 to M7](runs/layout_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, the testbench, the reference model and the flow to GDS are in place, and the first whole
`signoff run` has been made (run `probe`, [runs/14](runs/14-first-full-signoff.rst)): the RTL at
4e68e61 and the flow at 96c6fab, routed in detail with 0 router violations, streamed to GDS and judged
by every check in both modes at SS, TT and FF. The design is **not signed off**. That run passed
size, design, bench, coverage, mutants, constrained, exceptions and goals, and structure, crossings,
placement, macros, grid, routing, antenna, lvs, corners and parasitics found nothing beyond their
pending rows. Its findings, each a row of `signoff/pending` with its figure and cause:

* The clock stage had hung four SRAMs on clock-tree leaves behind clock gates, so the final netlist
  fails the bench (gatesim), equivalence, RTL matching, power and IR drop. `flow/clock.tcl` is fixed;
  the layout has not been rebuilt since.
* Setup at SS misses by 69.1 ps (release path to the output slot tags, taken off that path in RTL
  66bfce6, not yet through layout); hold at FF by 10.3 ps; slew on 68 pins at SS; port-register skew
  59.4 ps against 50 ps; 91 DRC markers at the power grid's M5-to-M8 via stacks.
* sdc: the locked limits give the scan ports budgets only in shift mode.

The layout of the current RTL (66bfce6) is not finished: its first timing-driven placement diverged
(wire length 1.7 times that of 4e68e61) and its global route overflowed; with net weights capped it
places at +37.6 ps and meets setup after the clock tree (+10.1 ps at SS), and, with the global-route
adjustment lowered to 0.15, routes globally with no overflow at -27.2 ps of setup at SS (runs/15).
Its detailed route was running at landing. The ECO stage
(`make eco`) crashes in its detailed route and is open (runs/15), so `make final` and `make signoff`
stop there whenever the routed database misses timing, slew or capacitance; run probe's GDS was
streamed from its routed database by the committed `flow/final.tcl`, without an ECO.

RTL freeze: declared at commit 66bfce6 (see the specification, section Status). Later RTL changes
need a reason from a report, a review finding or a failing test.

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Runs are recorded in
[runs/](runs/runs.csv); `signoff` runs write `build/signoff/<run>/report.json`.

| target (specification) | limit | measured | run, commit |
| --- | --- | --- | --- |
| output beats per 1000 cycles, sustained workload | 1000 | 1000 | `signoff --only lock,design,bench,coverage,mutants` run bench_r3, 66bfce6 |
| MAC latency, sustained workload | at most 11 | 7 | same |
| MAC latency, back-to-back one-beat TLPs | at most 11 | 10 | same (`bench_onebeat_mac_latency_cycles`) |
| pass-through latency | exactly 2 | 2 | same |
| header-only reads, output beats per 1000 cycles | 1000 | 1000 | same |
| testbench | every run passes | 16 of 16 bench items | same |
| line and branch coverage | 90% each | 100% lines, 99.7% branches | same |
| mutants caught, all and control | 85% and 70% | 93.3% (28 of 30) and 80% (16 of 20) | same |
| synthesized cells, buffers and ties aside | at most 1.5 times the locked 100,000 | 60,702 (62,754 in all) | run probe, `size` check, 96c6fab; 62,836 in all at 66bfce6 |
| bench on the synthesized netlist (gatesim) | passes | passes (12 of 12 runs, 4 starts each) | signoff run probe, 96c6fab (runs/14) |
| bench on the final netlist (gatesim) | passes | **fails**: SRAM clocks behind clock gates | run probe (runs/14) |
| placed cells, final | | 80,466 (12,287 um2 of cells) | run probe (runs/14) |
| core outline, 3:2 | 3:2 | 252.8 x 168.5 um (1.50) | run probe, `scripts/check_utilization.tcl` |
| utilization, sized at 46% | 40 to 55% | 50.7% final | run probe, `scripts/check_utilization.tcl` |
| setup at SS, placed, ideal clocks | within 50 ps of 1.0 ns | +37.6 ps, TNS 0 (66bfce6 with the weight cap, 7 and 8 threads); -1.0 ps (4e68e61) | runs/15, 8657668 (CI check); runs/12 |
| setup at SS after the clock tree, estimated wires | met | +10.1 ps, TNS 0 (66bfce6, flow ce5ff74); -72.7 ps (4e68e61, flow 96c6fab) | runs/15; runs/12 |
| hold after the clock tree, SS and FF | met | +13.2 and -3.3 ps (66bfce6); +8.3 and +2.0 ps (4e68e61) | same |
| global-route overflow | zero on every layer | zero on M1 to M7, both routes: 19.4% usage (66bfce6); 22.2% (4e68e61) | runs/15, 5035a1c; runs/13, 96c6fab |
| setup and hold at SS, global route | nearly met | -27.2 ps, TNS -1.17 ns; hold +9.2 ps (FF -2.2 ps) | runs/15, 5035a1c |
| setup at SS, routed, func | met | **-69.1 ps**, 124 endpoints | run probe (runs/14) |
| hold, routed, func and shift, SS/TT/FF | met | **-5.2 / -7.4 / -10.3 ps** | run probe |
| setup, shift mode, SS | met | +184.6 ps | run probe |
| router violations | 0 | 0 | run probe |
| DRC, the kit's deck | 0 | **91** (M6.W.2 79, V7.M7.EN.1 12) | run probe |
| LVS | pass | pass | run probe |
| slew, capacitance, fanout | within limits | **68 pins over 0.32 ns at SS** | run probe |
| clock latency and skew at registers, SS | low | 445 ps mean, 116 ps skew; clock slew 46.3 ps | run probe |
| port-register skew from the mean | 5% of the period (50 ps) | **59.4 ps** at SS, 33.4 ps at FF | run probe; `scripts/check_clock.tcl` |
| SLVT share of cells | at most 35% | 0% | run probe, `scripts/check_slvt.tcl` |
| hold buffers | under 8% of cell area | 5.83% (9,822 buffers) | run probe, `scripts/check_hold_buffers.tcl` |
| scan chains | 15 on `clk` within 5%, 1 on `pclk`, each shifts | 839 to 840 flops, 67 on `pclk`; all 16 shift on the final netlist | run probe, `scripts/scan_shift.sh` |
| no unknown control output after reset (Icarus, four-state) | none | none | `scripts/four_state.sh`, 66bfce6 |
| constraints (`signoff` constrained, exceptions) | pass | pass | run probe |
| sdc check | pass | **fails**: scan ports in func mode have no locked budget | run probe |
| static IR drop at SS | at most 3% per rail | not computed: the workload fails on the final netlist | run probe |
| power, sustained workload | reported | not computed, same cause | run probe |

Figures in bold miss their target; each stands in `signoff/pending`.

## Running it

The tools are the ones installed on the build machine: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and OpenROAD-flow-scripts'
ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs (below) |
| `make test` | model self-test and unit benches |
| `make bench` | `signoff run signoff/idetx.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make clock`, `make groute`, `make route`, `make eco`, `make final` | the flow, one database a stage under `build/flow/`; `THREADS` (default 8) for the stages up to global route and `ROUTE_THREADS` (default 14) for detailed routing and the ECO, each pinned, since results repeat exactly only at a fixed count |
| `make signoff` | every stage to GDS, the whole `signoff run` and the project's own checks (`make own-checks`) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

The test command is `make ci`: the model self-test, the unit benches, the four-state Icarus run,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconnected supply pin, a misplaced macro or an unconstrained endpoint), the floorplan check and
`signoff run --early` on the placed database. A stage of the flow reruns only when the content of its inputs changes.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module a file; top `idetx` |
| `sim/` | the project's own models of the SRAM macros, in which a write replaces the word |
| `tb/` | the top-level testbench, written from the specification |
| `model/` | the reference model and the generator of `tests/cases/model_vectors.vec` |
| `tests/` | model self-test, published GCM test vectors (`fixtures/`), unit benches |
| `constraints/` | one SDC a mode, `func` and `shift` |
| `flow/` | the flow's stages: synthesis, floorplan, pins, power grid, scan swap, placement, scan stitching, clock tree, global and detailed routing, ECO, final views and GDS stream |
| `scripts/` | the project's own checks that `signoff` does not make |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
