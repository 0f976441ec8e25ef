===============
idetx interface
===============

This document specifies what you see at the ports of idetx: the ports themselves, the protocol of each
channel, the APB registers, the effect of each reset, and the outcome wherever two requests meet on one
address or resource. The function behind the ports, with its sizes and latencies, is specified in *idetx
transmit integrity engine*.

Ports
=====

Every port is registered right behind its pin, and every output comes from a flip-flop. The budget of a
port is the external delay, measured from the mean clock arrival at the block's registers. An input is
valid that long after the clock edge, and an output is captured outside that long before the next edge,
so the block drives it in the rest of the period. In the scan shift mode every data port has a budget of
4.0 ns at 100 MHz.

Every port is constrained in every mode, the scan ports in the functional mode too, although
``scan_en`` at 0 keeps every flip-flop off its scan input there. In the functional mode the chains on
``clk`` take the link layer's budget of 500 ps and chain 15 on ``pclk`` takes the APB budget of 4.5 ns.

Transaction-layer ports
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 7 8 51

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``tl_valid``
     - in
     - 1
     - clk
     - north
     - 400 ps
     - A beat is offered.
   * - ``tl_ready``
     - out
     - 1
     - clk
     - north
     - 500 ps
     - The block accepts a beat at the next edge.
   * - ``tl_data``
     - in
     - 256
     - clk
     - north
     - 400 ps
     - Eight dwords, lane j in bits [32j+31:32j].
   * - ``tl_sop``
     - in
     - 1
     - clk
     - north
     - 400 ps
     - First beat of a TLP.
   * - ``tl_eop``
     - in
     - 1
     - clk
     - north
     - 400 ps
     - Last beat of a TLP.
   * - ``tl_dwen``
     - in
     - 8
     - clk
     - north
     - 400 ps
     - Dword enables, bit j for lane j.
   * - ``tl_slot``
     - in
     - 3
     - clk
     - north
     - 400 ps
     - Key slot of the TLP, valid with ``tl_sop``.
   * - ``tl_stream``
     - in
     - 8
     - clk
     - north
     - 400 ps
     - Stream number of the TLP, valid with ``tl_sop``.

AES neighbor ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 7 8 51

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``aes_ks_valid``
     - in
     - 1
     - clk
     - west
     - 350 ps
     - A keystream beat is offered.
   * - ``aes_ks_ready``
     - out
     - 1
     - clk
     - west
     - 500 ps
     - The block takes a keystream beat at the next edge.
   * - ``aes_ks_data``
     - in
     - 256
     - clk
     - west
     - 350 ps
     - Keystream beat, dword lanes as ``tl_data``.
   * - ``aes_tag_valid``
     - in
     - 1
     - clk
     - west
     - 350 ps
     - A tag is offered.
   * - ``aes_tag_ready``
     - out
     - 1
     - clk
     - west
     - 500 ps
     - The block takes a tag at the next edge.
   * - ``aes_tag_data``
     - in
     - 128
     - clk
     - west
     - 350 ps
     - E(K,J0) of the TLP, in bus order.
   * - ``aes_tag_ks_beats``
     - in
     - 8
     - clk
     - west
     - 350 ps
     - K, the keystream beats of the same TLP.
   * - ``aes_h_valid``
     - in
     - 1
     - clk
     - west
     - 350 ps
     - A hash key is offered.
   * - ``aes_h_ready``
     - out
     - 1
     - clk
     - west
     - 500 ps
     - One-cycle pulse: the block takes the hash key at the next edge.
   * - ``aes_h_slot``
     - in
     - 3
     - clk
     - west
     - 350 ps
     - Key slot to load.
   * - ``aes_h_data``
     - in
     - 128
     - clk
     - west
     - 350 ps
     - H of the slot, in bus order.

Link-layer ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 7 8 51

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``ll_valid``
     - out
     - 1
     - clk
     - south
     - 500 ps
     - A beat is sent in this cycle.
   * - ``ll_data``
     - out
     - 256
     - clk
     - south
     - 500 ps
     - Eight dwords, lane j in bits [32j+31:32j].
   * - ``ll_sop``
     - out
     - 1
     - clk
     - south
     - 500 ps
     - First beat of a TLP.
   * - ``ll_eop``
     - out
     - 1
     - clk
     - south
     - 500 ps
     - Last beat of a TLP.
   * - ``ll_dwen``
     - out
     - 8
     - clk
     - south
     - 500 ps
     - Dword enables, bit j for lane j.
   * - ``ll_stream``
     - out
     - 8
     - clk
     - south
     - 500 ps
     - Stream number of the TLP, on every beat.
   * - ``ll_credit``
     - in
     - 1
     - clk
     - south
     - 500 ps
     - One beat of credit returned in this cycle.

Pass-through ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 7 8 51

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``rxf_in_data``
     - in
     - 256
     - clk
     - south
     - 450 ps
     - Receive flit data.
   * - ``rxf_in_side``
     - in
     - 32
     - clk
     - south
     - 450 ps
     - Receive flit sideband.
   * - ``rxf_out_data``
     - out
     - 256
     - clk
     - north
     - 450 ps
     - ``rxf_in_data`` two cycles later.
   * - ``rxf_out_side``
     - out
     - 32
     - clk
     - north
     - 450 ps
     - ``rxf_in_side`` two cycles later.

APB, clock, reset and scan ports
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 7 8 51

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``pclk``
     - in
     - 1
     - pclk
     - east
     - clock
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - none
     - east
     - async
     - APB reset, active low.
   * - ``apb_sel``
     - in
     - 1
     - pclk
     - east
     - 4.5 ns
     - Select.
   * - ``apb_enable``
     - in
     - 1
     - pclk
     - east
     - 4.5 ns
     - Access phase.
   * - ``apb_write``
     - in
     - 1
     - pclk
     - east
     - 4.5 ns
     - 1 for a write, 0 for a read.
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - east
     - 4.5 ns
     - Byte address, bits [1:0] ignored.
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - east
     - 4.5 ns
     - Write data.
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - east
     - 4.5 ns
     - Read data, valid with ``apb_ready`` on a read.
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - east
     - 4.5 ns
     - One-cycle pulse that ends the access.
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - east
     - 4.5 ns
     - Error, valid with ``apb_ready``.
   * - ``clk``
     - in
     - 1
     - clk
     - east
     - clock
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - none
     - east
     - async
     - Core reset, active low.
   * - ``scan_en``
     - in
     - 1
     - none
     - east
     - static
     - Scan shift enable and test enable of every clock gate. 0 in the functional mode.
   * - ``test_mode``
     - in
     - 1
     - none
     - east
     - static
     - Bypasses the reset synchronizers. 0 in the functional mode.
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - east
     - 4.0 ns shift, 500 ps or 4.5 ns func
     - Chain inputs. Chains 0 to 14 are on ``clk`` (500 ps in the functional mode) and chain 15 on
       ``pclk`` (4.5 ns).
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - east
     - 4.0 ns shift, 500 ps or 4.5 ns func
     - Chain outputs, as ``scan_in``.

Channels
========

Valid and ready
---------------

The transaction-layer, keystream, tag and hash-key channels use the same handshake. A transfer happens at
a ``clk`` edge at which valid and ready are both high at the pins. Ready is a register and can be high
while valid is low. Once the sender raises valid, it must hold valid and every signal of the transfer
unchanged until the transfer. The block never lets a transfer through while the logic behind the port is
in reset.

Transaction layer
-----------------

A TLP is a run of B consecutive transfers, where B = ceil(D/8) and D is the TLP's dwords by its header.
``tl_valid`` may be low between the beats of a TLP. The rules for each beat are:

* The first beat has ``tl_sop`` = 1 and the others 0. The TLP starts in lane 0, and no beat holds two TLPs.
* Beat B-1 has ``tl_eop`` = 1 and the others 0. A one-beat TLP has both.
* ``tl_dwen`` is 8'hff on every beat but the last. On the last beat its low D - 8·(B-1) bits are set and
  the rest are clear.
* ``tl_slot`` and ``tl_stream`` are read with ``tl_sop`` and ignored on other beats.
* Lanes whose ``tl_dwen`` bit is clear are ignored.

A beat that breaks one of these rules is a fatal framing error.

Keystream
---------

For each TLP in order, the neighbor sends K = ceil(P/8) keystream beats, and none for a TLP without data.
Keystream beat b of a TLP holds keystream dwords 8b to 8b+7 in lanes 0 to 7, and keystream dword p is
XORed with payload dword p. Lanes beyond the payload are ignored. A dropped TLP takes its K beats like
any other. The block takes keystream ahead of the TLP's beats, and it counts them by the K on the TLP's
tag, so the neighbor sends the K keystream beats that its tag announces, also when that K is wrong.

Tag
---

For each TLP in order, dropped ones included, the neighbor sends one tag: E(K,J0) in bus order on
``aes_tag_data`` and the TLP's K on ``aes_tag_ks_beats``. A tag whose K differs from the K of the TLP's
header is a fatal error. The block takes tags ahead of the TLPs. ``aes_tag_ready`` and ``aes_ks_ready``
depend only on the room in their buffers, so the neighbor may offer tags and keystream in any
interleaving, and it may wait until the TLP is offered before it offers them.

Hash key
--------

The neighbor presents H for a slot and holds ``aes_h_valid``, ``aes_h_slot`` and ``aes_h_data`` until the
edge at which ``aes_h_ready`` is high. The presentation alone, from the first edge at which
``aes_h_valid`` is sampled high, marks the slot pending. ``aes_h_ready`` is a one-cycle pulse, raised
when the slot has no users left and no other load is running. It is high in the cycle that starts at the
latest of these edges:

* 4 edges after the first edge at which ``aes_h_valid`` is sampled high,
* 4 edges after the edge at which a running load ends,
* 2 edges after the edge that loads the last S3 pair of the slot's last user, which is edge 2 after its
  last beat is accepted, 3 with a flush cycle and one more after a wait in S2 (*idetx transmit integrity
  engine*, section MAC latency).

The load then ends within the bound given in *idetx transmit integrity engine*, section Key load, with
the slot valid again.

Link layer
----------

The link layer has no ready and must take every beat that has ``ll_valid`` high. The output stream of a
TLP is its D dwords, with the payload encrypted, followed by its 3 MAC dwords, in
nout = ceil((D+3)/8) beats:

* ``ll_sop`` is 1 on the first beat and ``ll_eop`` on the last.
* ``ll_dwen`` is 8'hff on every beat but the last, which has its low (D+3) - 8·(nout-1) bits set.
* Lanes whose ``ll_dwen`` bit is clear carry zero.
* ``ll_stream`` is the TLP's ``tl_stream`` on every beat.

TLPs leave in the order in which they were accepted, without the dropped ones. ``ll_valid`` may be low
between TLPs and between the beats of one TLP.

Credit is counted in beats, and each cycle in which ``ll_credit`` is high returns one credit. The block
keeps an outstanding count that goes up by one for each beat it sends and down by one for each credit it
counts, and it sends a beat only while the count is below CREDIT_LIMIT. The link layer returns at most
one credit for each beat that it has received. At the pins this means that the beats sent up to and
including cycle t never exceed CREDIT_LIMIT plus the credits of the cycles up to t-2.

A credit in cycle c is judged against the count at the pins in that cycle, which is the beats sent
before cycle c less the credits counted before cycle c. A credit that finds this count at zero is
ignored, also when a beat is sent in cycle c or c+1. A counted credit in cycle c lets a beat out in
cycle c+3 at the earliest, so a link layer that returns each credit d cycles after its beat (d of 1 or
more) keeps one beat per cycle with CREDIT_LIMIT at least d + 3. With CREDIT_LIMIT at its reset value
and ``ll_credit`` high in every cycle, credit never holds back the output.

Pass-through
------------

The value at ``rxf_in_data`` and ``rxf_in_side`` in cycle c appears at ``rxf_out_data`` and
``rxf_out_side`` in cycle c+2, in every cycle of the functional mode. The pass-through has no reset and
no enable, so neither reset affects it.

APB
===

The slave follows APB3. An access has a setup phase, one ``pclk`` cycle with ``apb_sel`` high and
``apb_enable`` low, and then an access phase with both high, which lasts until ``apb_ready`` is high.
``apb_ready`` is high for one cycle, and ``apb_slverr`` and, on a read, ``apb_rdata`` are valid in that
cycle. ``apb_rdata`` is 0 for a write and for an access that ends with an error.

Each access crosses to the core through the four-phase handshake and is performed there once. A read
returns the register's value in one core cycle during the access, and a write takes effect at one core
edge during the access. An access that meets no reset ends within 16 ``pclk`` cycles of its setup phase.

The address is decoded from ``apb_addr[11:2]``. Reads of an unmapped address return 0, writes to it are
ignored, and neither ends with an error. Fields not listed read 0 and ignore writes, and writes to
read-only registers are ignored without an error.

Registers
=========

All registers are in the core domain and are cleared by a core reset only.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4944_5458
     - Block identifier.
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0004
     - Halt, drain, key load and slot state.
   * - 0x008
     - ERROR
     - W1C
     - 0x0000_0000
     - Sticky error bits.
   * - 0x00C
     - DROP_COUNT
     - RO
     - 0x0000_0000
     - TLPs dropped by a non-fatal error.
   * - 0x010
     - CREDIT_LIMIT
     - RW
     - 0x0000_0040
     - Output credit limit in beats.
   * - 0x014
     - TLP_COUNT
     - RO
     - 0x0000_0000
     - TLPs sent.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [0]
     - HALTED
     - A fatal error has halted the block. Cleared only by a core reset.
   * - [1]
     - KEY_BUSY
     - High from the edge at which the sequencer takes H until that slot is valid again.
   * - [2]
     - IDLE
     - No TLP is in the block and no key load is pending or running (see `IDLE`_). From release 1.4,
       and 0 in earlier releases.
   * - [15:8]
     - SLOT_VALID
     - Bit s: slot s holds a complete H-power table and takes traffic.
   * - [23:16]
     - SLOT_PENDING
     - Bit s: a load for slot s has been presented and has not ended. TLPs on the slot are dropped.

IDLE
----

IDLE tells you that the block has drained, so that you can reset the core, reload a slot or let the
drive enter standby without cutting off a TLP (see `Resets at the ports`_). Once IDLE reads 1 and no APB
access is open, you can stop ``clk`` and ``pclk`` and start them again without a reset. Let the link
layer return the credits it owes before you stop ``clk``, because a credit returned while ``clk`` is
stopped is lost. Release 1.4 adds IDLE to the masks of release 1.3 as a metal-only change.

IDLE is 1 when nothing counts in the table below. It is not a stored bit. Edge n starts cycle n, and
what counts from edge n until edge m keeps IDLE at 0 in cycles n to m-1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - what counts
     - from and until
   * - a TLP that is sent
     - From the edge that accepts its first beat (``tl_valid``, ``tl_ready`` and ``tl_sop`` high) until the
       edge at which the link layer takes its last beat, which ends the cycle with ``ll_valid`` and
       ``ll_eop`` high.
   * - a dropped TLP
     - From the edge that accepts its first beat until one edge after the edge that accepts its last beat.
   * - a key load
     - From the first edge at which ``aes_h_valid`` is sampled high for it until the edge at which its slot
       becomes valid again, which also clears SLOT_PENDING and KEY_BUSY. SLOT_PENDING is set one edge
       after IDLE falls and KEY_BUSY later still, so a read that returns SLOT_PENDING set returns IDLE 0.

Tags and keystream taken ahead of their TLPs do not count. A TLP that waits for credit counts until it
is sent, so IDLE stays 0 while CREDIT_LIMIT is 0 and a TLP has been accepted.

HALTED is set one edge after the edge that accepts the beat with the fatal error. The offending TLP is
the TLP being received when that beat arrives, or the TLP that the beat starts when none is. From the
edge that sets HALTED, the offending TLP and every beat accepted after it do not count. IDLE rises at
the edge at which the link layer takes the last beat of the last TLP accepted ahead of the offending
one, or at the edge that sets HALTED when none is left, unless a key load counts. Key loads still run
while the block is halted. A load for the offending TLP's slot is the exception when an earlier beat of
that TLP was accepted and the TLP was not dropped: it waits for the TLP's last table read, which never
comes, and keeps IDLE at 0 until the core reset. After a halt you therefore reset the core before you
load a key.

A core reset clears everything that counts. IDLE is 1 from the first edge at which the core is in
reset, and after the reset until a first beat is accepted or a hash key is presented. A TLP cut off by
the reset no longer counts.

A read samples IDLE together with the other STATUS bits in one core cycle during the access (see
`APB`_). If something counted throughout the access the read returns IDLE 0, if nothing counted it
returns 1, and if a count started or ended during the access either value can be returned.

ERROR
-----

Each bit is set by its event and stays set until you write 1 to it. Writing 0 leaves a bit unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - set by
   * - [0]
     - MALFORMED
     - A TLP dropped for P > 128 or for Fmt[2] = 1.
   * - [1]
     - SLOT
     - A TLP dropped because its slot was not valid or had a load pending, when it is not also
       malformed.
   * - [2]
     - FRAMING
     - A fatal framing error on the ``tl_`` channel.
   * - [3]
     - TAG_COUNT
     - A fatal mismatch between ``aes_tag_ks_beats`` and the TLP's K, on a beat without a framing error.

DROP_COUNT, CREDIT_LIMIT, TLP_COUNT
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - register
     - bits
     - meaning
   * - DROP_COUNT
     - [15:0]
     - Goes up by one for each TLP dropped by a non-fatal error, once per TLP, and stops at 0xFFFF. A fatal
       error is not counted.
   * - CREDIT_LIMIT
     - [9:0]
     - Beats that may be outstanding at the link layer. Any value reads back as written. 0 stops the
       output, and software writes at most 512.
   * - TLP_COUNT
     - [31:0]
     - Goes up by one for each TLP whose last beat (``ll_eop``) is sent, and wraps.

Resets at the ports
===================

The effect of each reset inside the block, and its minimum length, are specified in *idetx transmit
integrity engine*, section Resets. At the ports you see the following.

Transfers completed in the cycles between ``rst_n`` falling and the core entering reset are lost with the
reset. In reset ``tl_ready``, ``aes_ks_ready``, ``aes_tag_ready``, ``aes_h_ready`` and ``ll_valid`` are
low, and a TLP being sent stops without ``ll_eop``. To reset the core without cutting off a TLP or a key
load, you stop presenting TLPs and hash keys and wait until STATUS.IDLE reads 1 before you assert
``rst_n``. The tag and keystream channels must start again with the entries of the first TLP that is
presented after the reset, since the neighbors are reset with the core. A core reset clears the
outstanding credit count, so the link layer's credit return is reset with the core as well, and no
credit for a beat sent before the reset is returned after it. Every register returns to its reset value.

After a core reset every slot is invalid. A TLP presented in the first cycle after the reset is accepted
once its tag is on hand and is dropped with ERROR.SLOT. A hash key presented in the first cycle after the
reset is taken 4 edges after it is first sampled (see `Hash key`_) and its load runs.

The pclk side sees a core reset through a synchronizer. It sees the reset from at most 4 ``pclk`` edges
after ``rst_n`` falls until between 2 and 5 ``pclk`` edges after ``rst_n`` rises. An access meets the
core reset when the pclk side sees the reset at a ``pclk`` edge after the one that opens its access phase
and before the one that raises ``apb_ready``. Such an access ends with ``apb_slverr`` = 1 within 6
``pclk`` cycles of the later of its setup phase and the fall of ``rst_n``, and has no effect beyond the
reset. The edges at which the pclk side starts and stops seeing the reset are bounded only as above, so
the order is free near either end of the reset, and an access there either ends with an error and has no
effect or is performed normally. This includes an access that starts in the first ``pclk`` cycles after
``rst_n`` rises. An access whose setup phase is 6 or more ``pclk`` cycles after ``rst_n`` rises is
performed normally.

While the APB slave is in reset ``apb_ready`` is low, so an access held across the reset waits and is
performed after it. If the reset cut off an access whose request had been raised, that access has then
been performed twice. Every register write repeats harmlessly and no read has a side effect, except that
a repeated ERROR write can clear a bit that a new error set in between. An access presented in the first
cycle after the APB reset ends is performed normally, once the acknowledge of any access cut off by the
reset has fallen.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - key load against traffic on its slot
     - Let e be the first edge at which ``aes_h_valid`` is sampled high for the slot. A TLP on the slot whose
       first beat is accepted before e is kept and uses the old powers, and the load waits until its last
       table read. One whose first beat is accepted after e is dropped (ERROR.SLOT) until the slot is valid
       again. At e itself the order is free, and the TLP is either kept with the old powers or dropped. No
       TLP ever uses a mix of old and new powers. The slot becomes valid at one edge that the ``tl_`` and
       ``ll_`` ports do not show, so you send on the slot again only after STATUS.SLOT_VALID shows it or
       the load's time bound has passed.
   * - key load against traffic on other slots
     - The traffic is never dropped. Each table write holds ``tl_ready`` low for a few cycles, and a TLP
       already accepted is never delayed.
   * - key load presented while another load runs
     - The new slot is marked pending at once, and the load is taken after the running one ends and the
       slot has no users.
   * - table write against a table read
     - The read wins. The write waits for the first cycle in which S3 does not read that table, and a read
       never sees a slot that is partly written, because such a slot is not valid.
   * - MAC write against a buffer read on one macro
     - The read wins. The MAC waits one cycle and then goes ahead of any data queued for that macro. The
       reader never reads a TLP before all its writes are made, and a write never lands in a beat that
       has not been sent, because space is reserved only after the TLP that held it was sent.
   * - data write against a buffer read on one macro
     - The read wins, and the data waits in the macro's queue, which never pushes back.
   * - descriptor write against a descriptor read
     - The write wins. The read waits a cycle, which the reader's two-entry register covers, and a
       descriptor still held in the even register is read from that register.
   * - ``ll_credit`` in the cycle of a beat sent
     - The beat is counted. The credit is counted when the count at the pins in that cycle, which does not
       yet hold the beat, is above zero, and is ignored when it is zero (see `Link layer`_).
   * - CREDIT_LIMIT write against a beat being sent
     - The new limit takes effect at one core edge during the access, and each beat is checked against
       the limit in force when it is scheduled. While the access is open either limit may apply, and after
       ``apb_ready`` the new one applies. Beats already sent stay sent. A limit below the outstanding count
       stops the output, between the beats of a TLP if need be, until credits bring the count below it.
   * - W1C write to ERROR against a new error in the same cycle
     - The new error wins and its bit stays set. Bits written with 1 and not set again are cleared.
   * - register read against a counter or status change
     - The read returns the value from before or after the change, never a mix. The order is free.
   * - APB access against a core reset
     - The access ends with ``apb_slverr`` = 1 and has no effect beyond the reset, as given in
       `Resets at the ports`_.
   * - APB reset against an open core access
     - An access whose request had been raised to the core is performed there once before the reset acts,
       because the request stays up at least one ``pclk`` cycle and the core acts within four ``clk``
       cycles. An access
       whose request had not been raised is not performed. If ``apb_ready`` did not reach the master, it
       cannot tell which happened, so the order is free and you read the register back. A new request is
       raised only after the acknowledge of the old one has fallen, and an access that the master holds
       across the reset is performed again after it (see `Resets at the ports`_).
