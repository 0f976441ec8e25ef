=============
Design review
=============

The plan of idetx was given, with the requirements, to reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show. The first review found the eight
faults below, and a second review of the corrected plan found four more. A third review, of the plan for
spare cells and a metal-only change, found five, and a fourth, of the plan for power recovery, found
five more. Each fault was fixed in the specification, and each is
covered by a testbench run or a layout run.

The testbench runs are named by their ``+test`` argument. The placement run is the first placement with
placed timing at the SS corner and the floorplan check.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 4-dword memory read with Length 16 is taken as a TLP with 16 payload dwords. Three buffer beats are
       reserved, H^6 is applied to the AAD, and S2 waits for two keystream beats that never come or takes
       the next TLP's keystream, so every later MAC is wrong. Length 0 and a ``tl_eop`` that disagrees
       with the header are not handled either.
     - high
     - P is zero when Fmt has no data, and otherwise Length, with 0 meaning 1024. A TLP with P > 128 is
       dropped and consumes its own tag and keystream. A ``tl_eop`` or ``tl_dwen`` that disagrees with
       the header is a fatal framing error (see R2-3).
     - ``+test=lengths`` (reads of every length, writes of 1 to 128 dwords, Length 0, Length over 128),
       ``+test=errors`` (early and late ``tl_eop``), ``+test=vectors``
   * - 2
     - After reset every slot is invalid. A TLP on slot 2 is accepted and waits in S1, and the load of
       slot 2 waits for that TLP to leave, so both wait forever. A load on a slot in steady use never
       starts and blocks loads of idle slots behind it.
     - high
     - A TLP on an invalid slot or a slot with a load pending is dropped with an error. A presented load
       marks its slot pending at once. A slot counts its users from S1 to their last table read, and the
       load starts when the count is zero.
     - ``+test=slots``
   * - 3
     - E(K,J0) for a TLP arrives two cycles late, so S8 stalls and S4 to S7 stall behind it. A later TLP's
       table read, issued before the stall, is lost because the macro's read data lasts one cycle, and
       its MAC is wrong.
     - high
     - Nothing after S3 stalls. Tags wait in a FIFO, S1 starts a TLP only with its tag and keystream on
       hand, and the write queues never push back.
     - ``+test=neighbor`` and ``+test=random`` (tag and keystream channels withheld at random)
   * - 4
     - The link layer withholds credit until 511 of 512 buffer beats are used. A one-beat write that needs
       two buffer beats is accepted, finds no room and waits in S1, and its MAC is written about 310
       cycles after its last beat, against a limit of 11. A full descriptor queue or a slot under load
       does the same.
     - high
     - ``tl_ready`` is high only with 17 free beats and one free descriptor for each possible TLP start,
       net of accepted TLPs, and a tag and keystream on hand. An accepted beat never waits for
       allocation.
     - ``+test=credit`` (credit withheld until the buffer fills, then released in bursts, with one-beat
       TLPs), latency assertion
   * - 5
     - Back-to-back one-beat 16-byte writes A, B and C each need two S3 cycles. B is accepted before A's
       header is seen and waits a cycle in S2, and the MACs of B and C land 11 and 12 edges after their
       last beats. The plan's own count said 10.
     - medium
     - Reduction and the E(K,J0) XOR are merged into S7. ``tl_ready`` is low for one cycle after a TLP
       that needs a flush cycle. Descriptor writes never stall S1, and table writes never delay an
       accepted TLP. The worst case is 10.
     - ``+test=rate`` (back-to-back one-beat writes), measured MAC latency, latency assertion
   * - 6
     - The APB crossing uses a toggle handshake. A core reset alone after a write returns the acknowledge
       to 0 while the request is 1, so the core repeats the write into fresh registers. An APB reset alone
       drops the request while the acknowledge is 1, so the core performs an access that no master issued.
     - medium
     - Four-phase request and acknowledge. The core acts only on a request that rises after its own reset
       has ended, and an access that meets a core reset ends with ``apb_slverr``.
     - ``+test=resets`` and ``+test=apb`` (each reset alone in each handshake phase, both together, an
       access in the first cycle after each reset)
   * - 7
     - A fakeram macro has its read data pins in its bottom 37 um in R0 and MY, so H-power tables beside
       the lanes cannot present read data to them. In the macro band they stand 52 to 89 um below the
       lanes, which adds 30 to 40 ps to the tight S4 stage.
     - medium
     - All seven macros stand in one band along the south edge, with ``u_hpt_even`` in R180 and
       ``u_hpt_odd`` in MX at its ends, so that read data leaves from the top of the band under the lanes.
       The lanes row is above the band, and the S4 cone is built in LVT.
     - placement run (placed timing at SS, macro orientation check)
   * - 8
     - A stream of header-only reads needs one descriptor write and one descriptor read per TLP on the
       single-port ``u_dq``, two accesses a cycle, so the output falls to half rate.
     - medium
     - Two 32-bit descriptors share a 64-bit row, so a TLP costs one access. The even descriptor waits in
       a register, and the reader fetches rows into a two-entry register.
     - ``+test=rate`` (back-to-back header-only reads, output beats per cycle)

The kit's behavioural model of the macros ORs a write into the old word, so after the transmit buffer
wraps, every later TLP would read corrupted data in simulation. The testbench therefore uses the
project's own model of each macro, in which a write replaces the word. The model matters in every run
that wraps the buffer, and ``+test=workload`` runs long enough to wrap it several times.

The budgets that were recomputed and hold are the area and outline, the width of the macro band, the pin
density of every edge, the per-macro schedule of the transmit buffer on 512-byte TLPs, the pass-through
run over ``u_hpt_odd``, the hold buffering of the SRAM paths, and the slack of the accumulator loop, S2,
S5 and the registered port paths. The derivations are in *idetx transmit integrity engine*.
``+test=workload`` measures the throughput of the sustained workload and gives the activity for power.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - ``tl_ready`` waits for keystream to be on hand before any beat, but a TLP without payload (a read)
       gets no keystream. A stream of reads with the keystream channel idle keeps ``tl_ready`` low
       forever.
     - high
     - The tag carries the TLP's keystream beat count on the new port ``aes_tag_ks_beats``, so
       ``tl_ready`` asks only for the keystream that the next beats will consume. A count that disagrees
       with the header is a fatal error.
     - ``+test=neighbor`` (a lone read with no keystream offered), ``+test=errors`` (count mismatch)
   * - R2-2
     - A table write was allowed only in a cycle with no TLP between its last beat and its MAC. With
       back-to-back short TLPs on other slots there is always such a TLP, so the key load never writes a
       power and never ends.
     - high
     - The ban is dropped. For each table write the sequencer holds ``tl_ready`` low until a bubble
       reaches S3, and writes in the first cycle in which S3 does not read that table. Accepted TLPs are
       never delayed.
     - ``+test=slots`` (a load of slot 1 under back-to-back 128-byte writes on slot 0, and under one-beat
       TLPs, each with its time bound)
   * - R2-3
     - A TLP with an early ``tl_eop`` is dropped, but its keystream is consumed by the header. The beats
       that never came leave their keystream behind, and the next TLP takes it as its own, so every later
       payload and MAC is wrong.
     - high
     - Every framing error is fatal. The engine halts until a core reset, sends the TLPs ahead of the
       offending one, and drains the ``tl_``, keystream and tag channels.
     - ``+test=errors`` (early and late ``tl_eop``, wrong enables, missing and extra ``tl_sop``,
       then a core reset and clean traffic)
   * - R2-4
     - The reset synchronizer's output falls as soon as the pin falls, in any part of the cycle, and the
       logic samples it as a synchronous reset. Every flip-flop with a reset then sees an asynchronous
       edge on its D input, which static timing cannot check and which can leave flip-flops metastable or
       split between reset and run.
     - medium
     - Two plain flip-flops follow the two-flop synchronizer, and the logic uses the last one. Assertion
       and release both reach the logic as ordinary timed paths. Each reset must last 4 cycles of its
       clock, and ``rst_n`` also 4 ``pclk`` cycles.
     - setup and hold sign-off of the synchronous reset paths in both modes at both corners,
       ``+test=resets``

Third review: spare cells and a metal-only change
=================================================

The plan for spare cells in the base (release 1.3) and for a drain status, STATUS.IDLE, delivered as a
metal-only change on those masks (release 1.4) was reviewed against the specification, the interface, the
flow and the sign-off command's documentation. The plan was fixed as below before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - After a fatal error the offending TLP never gets its MAC and every later first beat is discarded,
       so an IDLE that waits for every accepted TLP to leave stays 0 until the core reset, and software
       that polls IDLE before that reset hangs. A dropped TLP never leaves on ``ll_`` either.
     - high
     - A dropped TLP counts until its last beat is accepted. While HALTED is 1, IDLE rises once every
       TLP ahead of the offending one has left, and the offending TLP and the beats discarded after it
       do not count.
     - ``+test=errors`` of the release 1.4 testbench (IDLE read after a drop and after a fatal halt,
       against the model)
   * - R3-2
     - A key load waits some cycles after ``aes_h_valid`` before KEY_BUSY rises, and again between
       queued loads, so an IDLE built on KEY_BUSY reads 1 while a load is about to start.
     - high
     - A load counts from the edge that samples its hash key, one edge before its SLOT_PENDING bit is
       set, so a read that returns SLOT_PENDING set returns IDLE 0.
     - ``+test=slots`` of the release 1.4 testbench (STATUS polled while a slot is pending, before
       KEY_BUSY rises)
   * - R3-3
     - STATUS bits 7 to 2 are constant, so the new bit has no tie to replace, and a rule that lets only
       spare pins and ties change forbids the read-path connection that the change needs. A frozen
       layer list holds every layer it names, so listing the signal metals fails on every rerouted wire
       and leaves the power layers unjudged.
     - high
     - Only connections change: spare inputs leave their ties, and the existing pins that the new logic
       drives move to spare outputs. The ECO's sign-off keeps ports, pins, pin order, outline, clock
       tree, placement and base layers, and freezes the power layers M8 and M9 and their vias.
     - sign-off of the ECO configuration with ``frozen`` judged
   * - R3-4
     - Sign-off takes the testbench, the RTL, gatesim, coverage and mutants from the design file, so a
       configuration that changes only the synthesized netlist compares the changed netlist with the
       unchanged RTL and never runs the IDLE tests. The testbench is already at its limit of twelve runs.
     - high
     - The ECO configuration has its own design file, naming the patched RTL, testbench and model, and
       the IDLE checks go into existing runs.
     - sign-off of the ECO configuration: ``rtl``, ``equiv``, bench and gatesim on the patched sources
   * - R3-5
     - ``frozen`` compares the ECO with the base of the same build, so a rebuilt base that differs from
       the released one by a cell still passes, and the ECO no longer fits the released masks.
     - medium
     - The stage hashes of the released base's build are committed, and the ECO stage stops unless the
       rebuilt base matches them.
     - ``make signoff`` from an empty ``build/``, and the ECO stage's hash check seen failing on a changed
       base

Fourth review: power recovery
=============================

The plan for release 2.0, which folds STATUS.IDLE into the RTL and recovers power on the same outline,
was reviewed against the specification, the flow, the locked testbench and the sign-off command's
documentation. The plan was fixed as below before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A target of 80% of release 1.4's power at rest cannot be met. Sign-off adds its stated 20 mW of
       macro power whatever the macros do, and the kit charges every ungated macro 2.69 mW of clock-pin
       power at 1 GHz (18.8 mW for seven), so about 40 mW does not fall at rest.
     - high
     - The SRAM clocks are gated by their access enables. Power at rest is measured with the macros'
       Liberty power and without the stated figure, against a target of 40% of release 1.4's. Leakage
       and workload power get goals of their own.
     - ``make power-report`` on release 1.4's and release 2.0's final databases; the sign-off goals on
       ``power_mw`` and ``leakage_power_mw``
   * - R4-2
     - A recovery stage that stops at sign-off's margins leaves paths between +8 and +10 ps. The final
       ECO repairs to 10 ps of setup, 6 ps of hold and 15 ps of slew, and its setup repair takes the
       path back to LVT, so it undoes more than the recovery did.
     - high
     - The recovery stage moves cells to RVT only while the ECO's own repair margins hold, and the ECO
       stage stops with an error if it moves any cell to LVT.
     - the ``eco`` stage after ``recover``; cells by threshold voltage and kind in each stage's report.
       In run r30 the recovery moved 5,130 cells to RVT and the ECO moved none to LVT (run r28e: 5,150); run r26's
       recovery stopped on the check when it had taken three slew drivers back to RVT.
   * - R4-3
     - ``equiv`` and ``rtl`` compare one commit's netlists with its own RTL, and the testbench is locked,
       so an enable that drops a rare register update passes every check that the plan named.
     - medium
     - Each changed unit is proved equivalent to its release 1.4 version with the macro models, and each
       new enable is asserted open whenever a register behind it loads.
     - ``make test``: the proofs ``sram_256x128_equiv``, ``sram_256x64_equiv``, ``descq_equiv`` and
       ``txbuf_equiv`` and their planted faults; the wrapper assertions; ``sram_tb`` and ``back_tb``
   * - R4-4
     - The lock compares ``tb/`` with release 2.0's testbench, so the commands for releases 1.2 to 1.4
       end in a ``lock`` failure, and a leakage baseline taken from such a run would fail too.
     - medium
     - The release table says that sign-off of an older commit now fails ``lock`` on ``tb/`` alone and
       that their records stand. The baselines come from a sign-off of release 1.4 taken before the lock
       changed.
     - the README's release table; the baseline figures in the closure report
   * - R4-5
     - A gate ahead of a unit's gates, enabled only while the unit holds work, is closed while the unit
       is in reset, so the synchronous resets never act and the control registers keep their power-up
       state.
     - medium
     - A new enable is "work, or the domain in reset", with ``scan_en`` as test enable.
     - No gate ahead of a unit's gates was added in release 2.0 (*idetx closure report*, section Release 2.0,
       what limits further recovery), so the rule has no instance yet. The SRAM gates' enables are the
       macros' chip enables, so a gate is open in every cycle, reset included, in which its macro acts;
       the macros have no reset of their own. The resets run of the testbench,
       ``scripts/four_state.sh`` and scan shift through every chain run on release 2.0.
