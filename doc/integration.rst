=======================
idetx integration notes
=======================

idetx is the transmit integrity engine of the host port. You receive it as a hard block with its own
clock trees, power mesh and bump array. It sits between the transaction layer to the north and the link
layer to the south, takes keystream from the AES counter pipeline on its west edge, and carries the
receive flit bus through from its south edge to its north edge. Its function and ports are specified in
*idetx transmit integrity engine* and *idetx interface*. The block is signed off (run r24, release 1.3), and what
its checks leave out is listed under `Known limits`_.

Outline and placement
=====================

The block is a 3:2 rectangle. Its die is 257.094 x 172.800 um (44,425.8 um2) and holds a core of
252.774 x 168.480 um, 2.16 um inside the die on every side. The outline is frozen, so later changes of
the block keep it. The abstract's origin is the lower-left corner of the die.

Place the block in R0, north up, so that each edge faces the neighbor that its pins serve. Any other
orientation puts interfaces on the side away from their neighbors.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - edge
     - neighbor
     - interfaces
   * - north
     - transaction layer
     - TLP input (``tl_``), pass-through exit (``rxf_out_``)
   * - south
     - link layer
     - TLP output and credit (``ll_``), pass-through entry (``rxf_in_``)
   * - west
     - AES-256 counter pipeline
     - keystream, tag and hash-key channels (``aes_``)
   * - east
     - chip control, clocks and test
     - APB, ``clk``, ``pclk``, both resets, scan

The block's cells stay inside its core, so the 2.16 um margin holds none of them, and the specification
asks for no halo beyond the die. The abstract blocks M1 to M7 over the whole die, so no signal of yours
can cross the block and you route around it. M8 and M9 over the block hold its supply straps, which
your grid joins (see `Power feed`_). Keep your blockages and cells clear of the pin ranges below, so that
your router can reach the pins.

Pins
====

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge, on M5 on the north and south edges
and on M4 on the east and west edges, with at least 0.096 um (two tracks) between pins. The table gives
each bus with its range along the edge, measured from the lower-left corner of the die (x on the north
and south edges, y on the east and west edges), as the committed abstract of run r24 places them (the same as run r23's).

The pin placer put the pins of the ``tl_``, ``ll_``, ``aes_`` and APB buses next to the registers behind
them, so within its range a bus follows no bit order and its control pins lie among its data pins. Read
the position of each bit from the abstract. Only the pass-through buses are in bit order, bit 0 at the
west end, so that your receive flit bus runs straight through the block.

.. list-table::
   :header-rows: 1
   :widths: 9 30 8 7 18 28

   * - edge
     - bus
     - bits
     - layer
     - range (um)
     - order
   * - north
     - ``tl_data``, ``tl_dwen``, ``tl_sop``, ``tl_eop``
     - 266
     - M5
     - 76.3 to 114.0
     - ``tl_dwen``, ``tl_sop`` and ``tl_eop`` at the east end of the data, no bit order
   * - north
     - ``tl_slot``, ``tl_stream``, ``tl_valid``, ``tl_ready``
     - 13
     - M5
     - 124.6 to 131.1
     - in that order from the west
   * - north
     - ``rxf_out_data``, then ``rxf_out_side``
     - 288
     - M5
     - 220.7 to 248.3
     - bit order from the west, data[0] first, side[31] last
   * - south
     - ``ll_stream``, ``ll_credit``
     - 9
     - M5
     - 124.3 to 131.1
     - west of and among the first data pins
   * - south
     - ``ll_data``, ``ll_dwen``, ``ll_valid``, ``ll_eop``, ``ll_sop``
     - 267
     - M5
     - 128.9 to 178.4
     - controls among the first data pins (to x 138.8), no bit order
   * - south
     - ``rxf_in_data``, then ``rxf_in_side``
     - 288
     - M5
     - 220.6 to 248.2
     - bit order from the west, data[0] first, side[31] last
   * - west
     - ``aes_h_data``
     - 128
     - M4
     - 3.5 to 89.9
     - no bit order
   * - west
     - ``aes_h_ready``, ``aes_h_valid``, ``aes_h_slot``
     - 5
     - M4
     - 102.5 to 109.2
     - in that order from the south
   * - west
     - ``aes_ks_*``, ``aes_tag_*`` (data, ``aes_tag_ks_beats``, valid and ready)
     - 396
     - M4
     - 132.8 to 170.7
     - both channels interleaved, no bit order
   * - east
     - ``apb_addr[1:0]``, ``apb_wdata[31:10]``, ``scan_en``, ``scan_in``
     - 41
     - M4
     - 2.0 to 5.9
     - in the character order of their names from the south
   * - east
     - ``clk``
     - 1
     - M4
     - 85.5
     - middle of the edge
   * - east
     - ``scan_out``
     - 16
     - M4
     - 106.5 to 108.5
     - no bit order
   * - east
     - ``pclk``, ``presetn``, ``rst_n``, ``test_mode``, other APB pins
     - 61
     - M4
     - 110.3 to 124.3
     - no bit order

The 1,779 signal pins and the supply pins are 1,781 pins in all. The inputs that the logic never reads
(``aes_tag_data[127:96]``, ``apb_addr[1:0]`` and ``apb_wdata[31:10]``) are still pins, and you may tie
them or drive them as the bus does.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 14 36

   * - clock
     - pin
     - functional mode
     - scan shift
     - clocks
   * - ``clk``
     - east, y 85.5 um
     - 1.0 GHz
     - 100 MHz
     - the data path, the seven SRAM macros and the pass-through
   * - ``pclk``
     - east, y 113.2 um
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - the APB slave alone

You need no phase relation between the two clocks, since every crossing between them is synchronized
inside the block. Each clock pin feeds the block's own tree. The specification states no input
transition for the clock pins, and the trees were built and signed off with each clock pin driven by a
``BUFx2_ASAP7_75t_R``, so drive each pin at least that strongly. The clock pin capacitance in the SS
models of release 2.1 is 5.2 fF for ``clk`` and 3.3 fF for ``pclk`` (6.8 and 3.5 fF in release 2.0).

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin.
Balance the clocks of the neighboring registers against that arrival. Sign-off run r33 (release 2.1)
measured it under the block's own constraints, and the timing models carry the insertion delay without
on-chip variation as ``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge):

.. list-table::
   :header-rows: 1
   :widths: 10 22 23 22 23

   * - corner
     - ``clk``, mean register arrival
     - ``clk``, model min to max
     - ``pclk``, mean register arrival
     - ``pclk``, model min to max
   * - SS
     - 423 ps
     - 318 to 455 ps
     - 165 ps
     - 116 to 126 ps
   * - TT
     - 306 ps
     - 238 to 332 ps
     - 117 ps
     - 85 to 92 ps
   * - FF
     - 240 ps
     - 190 to 262 ps
     - 89 ps
     - 68 to 73 ps

Release 2.0's mean register arrivals (run r30) were 466, 340 and 270 ps for ``clk`` and 167, 118 and 90
ps for ``pclk``; release 1.4's (run r24) 461, 337 and 267 ps and 161, 115 and 88 ps.

Resets
======

Both resets are active low and may be asserted and released at any time relative to the clocks. Each is
released through a synchronizer on its own clock. The logic enters reset 2 or 3 edges of its clock after
the pin falls and leaves it 4 edges after the pin rises. A transfer that completes in the edges before
the logic enters reset is lost with the reset.

.. list-table::
   :header-rows: 1
   :widths: 11 25 64

   * - reset
     - minimum length
     - while it is asserted
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``pclk`` cycles, 40 ns at the stated clocks
     - The pipeline, queues, buffer pointers, key slots, credit count and every core register are
       cleared. ``tl_ready``, every ``aes_*_ready`` and ``ll_valid`` are low, and a TLP being sent stops
       without ``ll_eop``. The pass-through runs on. An APB access that meets the reset ends with
       ``apb_slverr``.
   * - ``presetn``
     - 4 ``pclk`` cycles, 40 ns
     - The APB slave is cleared and ``apb_ready`` is low. The core registers keep their values, and the
       core completes an access already handed to it.

Reset the AES neighbor together with ``rst_n``, because the tag and keystream channels must start again
with the first TLP presented after a core reset. Reset the link layer's credit return with ``rst_n`` as
well, so that no credit for a beat sent before a core reset is returned after it, since the reset clears
the outstanding credit count. After a core reset every key slot is invalid, so your software loads the
slots it uses before traffic starts. The outcome of an APB access near either reset is given in *idetx
interface*, section Resets at the ports.

Each reset pin is timed by a maximum delay of one core period (1 ns) from the pin, with no hold check. In
``test_mode`` the synchronizers are bypassed, and each pin resets its logic directly.

Timing budgets
==============

A port's budget is the share of the period that belongs to you, measured from the mean register clock
arrival above. An input must arrive at its pin at most that long after the edge, and an output must be
captured at most that long before the next edge, since the block drives it in the rest of the period.
The minimum external delay is 0 for every budgeted port, so an input must not change before the mean
arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 20 20 20

   * - ports
     - edge
     - clock
     - inputs, func
     - outputs, func
     - shift
   * - ``tl_``
     - north
     - clk
     - 400 ps
     - 500 ps (``tl_ready``)
     - 4.0 ns
   * - ``aes_``
     - west
     - clk
     - 350 ps
     - 500 ps (``aes_*_ready``)
     - 4.0 ns
   * - ``ll_``
     - south
     - clk
     - 500 ps (``ll_credit``)
     - 500 ps
     - 4.0 ns
   * - ``rxf_in_``
     - south
     - clk
     - 450 ps
     -
     - 4.0 ns
   * - ``rxf_out_``
     - north
     - clk
     -
     - 450 ps
     - 4.0 ns
   * - ``apb_``
     - east
     - pclk
     - 4.5 ns
     - 4.5 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out``
     - east
     - clk (chains 0 to 14), pclk (chain 15)
     - 500 ps (chains 0 to 14), 4.5 ns (chain 15)
     - 500 ps (chains 0 to 14), 4.5 ns (chain 15)
     - 4.0 ns
   * - ``rst_n``, ``presetn``
     - east
     - none
     - 1 ns maximum delay, no hold
     -
     - 1 ns maximum delay, no hold
   * - ``scan_en``, ``test_mode``
     - east
     - none
     - held at 0
     -
     - held at 1

Every port is registered right behind its pin, so no port path has logic beyond one register. In the
functional mode ``scan_en`` and ``test_mode`` are held at 0, so no flop takes its scan input and the scan
outputs are observed only while shifting. The scan ports are still constrained in that mode, with the
link layer's budget on the ``clk`` chains and the APB budget on chain 15, so that every port has a
budget in every mode and no exception is needed at the top.

Constraints
-----------

Time the block with the integration constraints of its mode, ``idetx_func.sdc`` and ``idetx_shift.sdc``.
They give the clocks, the budgets above and the case analysis of the mode, with the block's timing
exceptions. They differ from the constraints that the flow and sign-off use as follows:

* They set no driving cell and no load. You supply the real drivers and loads, and a driving cell on the
  clock port would enter every arc of the timing model through the clock pin's transition.
* They apply no 5% on-chip variation, which is your choice at the top. The 10% derate of the SRAM
  macros stays, because the macros come with a typical view only.
* The clocks are propagated by the constraints themselves.
* In ``func``, the scan ports keep the budgets above. The timing models carry their setup and hold
  checks against the chain's clock in both modes.
* In ``shift``, ``scan_en`` is held at 1 on the SE pins of the scan flip-flops instead of at the port,
  and has a false path. A clock gate whose SE pin is held at 1 passes no rising edge in OpenSTA, so a
  constant on the port would leave every gated register unclocked.

The budgets count from the mean clock arrival through ``at_mean_arrival`` of the sign-off command's
``sdc.tcl``, so these constraints need the routed block with its clock tree. Where the block is a timing
model, the same budgets appear as the model's checks and delays, measured from the clock pin.

Pass-through
============

The receive flit bus enters on the south edge (``rxf_in_data[255:0]``, ``rxf_in_side[31:0]``) and leaves
on the north edge (``rxf_out_data``, ``rxf_out_side``) exactly 2 ``clk`` cycles later, in every cycle of
the functional mode. Count those two cycles in the latency of your receive path. The bus passes one
register stage at the south pins and one at the north pins, with no reset, no enable and no clock gate,
so it runs on through both resets. Its budget is 450 ps at each end.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]``
   * - chains 0 to 14
     - on ``clk``, balanced within 5% (849 or 850 flops each in run r24, spare flops included)
   * - chain 15
     - on ``pclk`` (71 flops in run r24, spare flops included)
   * - shift
     - both clocks at 100 MHz, ``scan_en`` = 1, ``test_mode`` = 1
   * - ``scan_en``
     - shift enable of every scan flop and test enable of every clock gate, so every gated clock runs
       while the chains shift
   * - ``test_mode``
     - bypasses both reset synchronizers, so that the tester drives the logic's resets from ``rst_n``
       and ``presetn``
   * - functional mode
     - ``scan_en`` = 0 and ``test_mode`` = 0

Every flip-flop except the four stages of each reset synchronizer is on a chain. Each scan flop
passes its bit inverted to the next, so a chain with an odd number of flops inverts the pattern. The
flow's scan stage writes the order of every chain, scan-in first, to ``build/flow/scan/chains.txt``.

Power feed
==========

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M8 straps (horizontal) and the M9
straps (vertical) of the block's mesh, 1.7 um wide at a pitch of 5.556 um for each rail, the two rails
alternating 2.778 um apart. The mesh is fed from a bump array on M9, never along the whole length of its
straps. The bumps of both rails share one 25 um lattice fitted to the core with equal margins: ``VDD``
takes the even columns of the even rows and ``VSS`` the odd columns of the odd rows, so each rail has its
own 50 um array. Each bump is a 16 um pad on the M9 strap of its rail nearest to its lattice position.
The bump centers, in die coordinates:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - ``VDD``
     - 15
     - 16.0, 66.1, 116.1, 166.1, 216.1
     - 23.9, 73.9, 123.9
   * - ``VSS``
     - 15
     - 41.0, 91.1, 141.1, 191.1, 241.1
     - 48.9, 98.9, 148.9

Static IR drop is judged at the SS corner (0.63 V), and its limit is 3% for each rail. Sign-off takes
each supply as ideal at the pads, with three feed points along each pad (its center and 6 um either
side), and gives this block the whole 3%. Any drop in your own feed to the bumps adds to the block's.

On the sustained workload (one output beat per cycle), sign-off run r24 measured 73.7 mW at SS. The
SRAM macros' share (40.5 mW in run r23) is an estimate. The macro figure is an estimate, because the macros have
typical-only views. That is about 116 mA on each rail, or 7.7 mA for each of the 15 bumps of a rail on
average. Run r24 measured a static drop of 2.43% (15.3 mV) on ``VDD`` and 2.10% (13.2 mV) on ``VSS``.

Spare cells
===========

From release 1.3 the block holds 119 groups of spare cells, spread with its logic, so that a later fix
can be made in the metal layers alone (*idetx transmit integrity engine*, section Spare cells). They
do not change the abstract. A metal-only release of the block keeps its pins, outline and base layers,
and changes only wiring on M1 to M7 inside the block, so you take its new GDS, netlist and timing
models without touching the floorplan.

Release 1.4
===========

Release 1.4 adds STATUS.IDLE (*idetx interface*, section IDLE) as a metal-only change on the masks of
release 1.3: 16 spare gates take the new logic, one existing pin (the D input of ``reg_rdata[2]``)
moves to a spare's output, and no cell is added, moved or resized. Ports, pins, outline, abstract,
clock tree, placement and the base layers are those of release 1.3; the top cell's wiring differs on
M2 to M6 and the vias V1 to V5 only, so M1, M7, V6 and the layers above keep their masks. Besides the
44 nets whose pins changed, the router moved 11 nearby nets, two clock leaf nets among them.

Take the release 1.4 views from ``views/idle/`` (abstract and timing models, built by ``make
views-idle``) and the rest from ``build/flow/handoff_idle/``, which ``make handoff-views-idle`` writes
from the changed database. The abstract is equal to release 1.3's. The timing models differ from
release 1.3's by at most 0.2 ps in any value (about 1,960 lines of each model), since the two
rerouted clock leaf nets move the clock insertion delay that every arc counts from; load them in place
of release 1.3's. The budgets, the constraints and the
power feed are unchanged.

Release 2.0
===========

Release 2.0 carries STATUS.IDLE in the RTL and recovers power (*idetx closure report*, section Release
2.0). Its outline, pin order, pin positions, edges and layers are release 1.4's: the floorplan places
every pin at release 1.4's position, and the abstract ``views/idetx.lef`` is equal to release 1.4's
byte for byte. Ports, registers, modes, constraints and budgets are unchanged.

Load the six new timing models from ``views/``. Their arcs differ from release 1.4's because the
placement, the clock tree and the cells' threshold voltages are new: most flops are RVT now, with a
slower clock-to-output, and the clock insertion delay that every arc counts from moved (see `Clocks`_).
Every timed port has its setup and hold checks or its clock-to-output arcs in each model (``make
check-views``); time the block's ports at the top again with the new values. The models of 669ff2a
(run r30) replace those of the first sign-off of release 2.0 (run r28e): the hold repair at FF moved a
few leaves and one clock gate, and the worst model figure that moved is the SS maximum insertion delay
of ``clk``, 508 to 507 ps.

The seven SRAM clocks are gated inside the block, so a macro's clock runs only in cycles in which it is
accessed and in scan shift. Nothing at the top changes for this; scan shift runs every gated clock.
The power feed is unchanged; the block draws less (*idetx closure report*, section Release 2.0).

Release 2.1
===========

Release 2.1 mends the credit count and the descriptor queue at the link-layer output (*idetx closure
report*, section Release 2.1). A credit that finds the outstanding count at the pins at zero is now
ignored also in the cycle of a beat and the cycle before, so a link layer that returns credit only for
beats it has received sees no change, and one that holds ``ll_credit`` high while idle no longer gets a
beat beyond CREDIT_LIMIT. Ports, registers, modes, constraints, budgets, the outline, the pins and the
abstract are release 2.0's.

Load the six new timing models from ``views/`` and time the block's ports at the top again. The
placement and the clock tree are new, and the clock insertion delay that every arc counts from fell by
about 43 ps at SS, from 466 to 423 ps (see `Clocks`_).

Views
=====

``make handoff`` writes every view from the final database of the flow into ``build/flow/handoff/`` and
then checks them. ``make signoff`` builds them as well, and sign-off compares the committed abstract and
timing models with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - read by
   * - ``idetx.gds``
     - The layout, the stream of the final stage.
     - your stream merge and the chip's DRC and LVS (KLayout)
   * - ``idetx.lef``
     - The abstract. Signal pins on their edges, M1 to M7 blocked over the whole block, and the M8 and M9
       supply straps as ``VDD`` and ``VSS`` pins. Committed under ``views/``.
     - floorplanning, placement and routing (OpenROAD)
   * - ``idetx_func_SS.lib`` and the others
     - Timing models for each mode (``func``, ``shift``) at SS, TT and FF. Committed under ``views/``.
     - timing at the top with the block as a model (OpenSTA)
   * - ``idetx.v``
     - The final netlist without supply pins, taps and fill.
     - flat timing with the SPEF (OpenSTA), gate-level simulation, equivalence checks
   * - ``idetx_pg.v``
     - The final netlist with supply pins, every placed cell included.
     - LVS and power analysis of the chip
   * - ``idetx_SS.spef``, ``idetx_TT.spef``, ``idetx_FF.spef``
     - The extracted parasitics of the routed wires.
     - flat timing with ``idetx.v`` (OpenSTA)
   * - ``idetx_func.sdc``, ``idetx_shift.sdc``
     - The integration constraints of each mode, copies of ``constraints/integration_func.sdc`` and
       ``constraints/integration_shift.sdc``.
     - timing of the block in place (OpenSTA)

The kit has a single set of extraction rules, so the three SPEF files come from one extraction and are
equal. The netlists, SPEF and GDS are never committed.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that loads one corner's Liberty
and that corner's SPEF alone. With several corners in one session, the fast model would take the slow
clock-to-output, which hides hold misses at the top.

A model holds a setup and a hold check against its clock pin for each input, and a clock-to-output table
over the load for each output. The clock pins carry the block's insertion delay (see `Clocks`_). The
figures are those of the extracted wires at the corner, without on-chip variation, since
``write_timing_model`` sets the derates aside, so apply your own variation at the top. Inputs that the
logic never reads have no arcs.

The ``shift`` models differ from the ``func`` models only at the reset pins. In shift mode each reset
bypasses its synchronizer, so ``rst_n`` also has a recovery check against ``pclk``, and the check of
``presetn`` moves by 100 to 200 ps. Every data and scan port has the same arcs in both modes.

Regenerating and checking the views
-----------------------------------

The committed views belong to one final database. After a whole run of the flow, run:

.. code-block:: sh

   make views

This builds the hand-off views where the database has changed, runs their checks and copies the abstract
and the six timing models into ``views/``, which you then commit. On run r24 the step took 7 minutes
with three sessions at a time (``HANDOFF_JOBS``).

``make check-views`` runs two checks on the built views, and ``make check-views-faults`` shows each of
them failing on a planted fault:

* Every port of the netlist is a pin of the abstract on the edge and layer given above. The abstract has
  no other signal pins, its supply pins have shapes on M8 and M9, and its obstructions cover M1 to M7.
* In each of the six models, every port that the mode's constraints give a budget has a setup and a hold
  check (inputs) or a clock-to-output arc (outputs) against the clock of that budget. Clock pins and
  inputs that the netlist never reads are exempt.

Known limits
============

The block is signed off: whole sign-off runs r24 (release 1.3) and 23e (release 1.4) end PASS, and
the project's pending list is empty.
Setup and hold are met in both modes at SS, TT and FF (setup +12.0 ps at SS, hold +4.8 ps at FF in
release 1.3; +12.0 ps and +3.3 ps in release 1.4, run 23e); leave the margin of your own flat timing on
top. In the functional mode the scan ports carry
budgets, although ``scan_en`` at 0 keeps every flip-flop off its scan input, so your timer times
them like the other ports.

The SRAM macros come with typical-only views, so every timing path through a macro, the power and the
IR drop are estimates. The kit has no antenna rules and no LVS deck. Sign-off's LVS traces the GDS's
metal and vias to the cells' pins without extracting devices, and both DRC and LVS take the SRAM macros
as their LEF pins. In run r24 the kit's DRC deck ran on 94 of the die's 468 windows, and 14 rules
that stock blocks break too were not judged.
