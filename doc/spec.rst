===============================
idetx transmit integrity engine
===============================

idetx is the transmit integrity engine of the host port of a PCIe 6.0 x4 link with integrity and data
encryption (IDE). It takes TLPs from the transaction layer, encrypts their payload with AES-256-GCM
keystream from the neighboring AES counter pipeline, and computes a 96-bit MAC over the header and the
ciphertext. Each TLP waits in a transmit buffer until its MAC is written and the link layer has credit,
and the link layer then receives the header, the ciphertext and the MAC as one stream. The block also
carries the controller's receive flit bus from its south edge to its north edge through two register
stages.

The block is hardened as one flat level in ASAP7 at 1.0 GHz. It holds seven SRAM macros and about 50,000
cells planned, which the first synthesis put at 62,400 with ``KARATSUBA_DEPTH`` = 4. Its ports, channel protocols and registers are specified in
*idetx interface*, which you need alongside this document. Every output beat and every MAC is bit-exact
against the reference model.

Function
========

A TLP arrives as 256-bit beats on a valid/ready channel, with start, end and dword enables, a key slot and
a stream number. Its header is passed through unchanged and its payload is XORed with keystream from the
AES neighbor. Two GHASH lanes multiply the GCM blocks of the TLP by powers of the hash key H, and an
accumulator sums the products. The sum is reduced once per TLP, masked with E(K,J0) and truncated to
96 bits. The MAC follows the last data dword in the output stream.

The engine holds eight key slots. For each slot an H-power table holds H^1 to H^64, built by a key-load
sequencer from the H that the AES neighbor presents. The neighbor delivers, in TLP order, one E(K,J0) for
every TLP together with the number of keystream beats that the TLP uses, and the payload's keystream. It
receives its requests from the transaction layer outside this block.

The engine sustains one 256-bit beat per cycle at its output, which is 256 Gb/s at 1.0 GHz (four lanes
at 64 GT/s).

Bit and byte order
==================

Dword lane j of a beat is bits [32j+31:32j], and byte k of a dword is bits [8k+7:8k]. TLP byte 4d+k is
byte k of TLP dword d, and TLP dword d is in lane d mod 8 of beat floor(d/8) of the TLP.

GCM strings (the AAD, the ciphertext, H, E(K,J0) and the MAC) are packed the same way. Byte b of a
128-bit bus is bits [8b+7:8b], and bus byte 0 is the first byte of the GCM block. This is the bus order
of every ``aes_`` port.

Inside the engine an element of GF(2^128) is kept in GF order, in which bit i is the coefficient of x^i.
GCM puts x^0 at the most significant bit of byte 0, so v[8b+t] = bus[8b+7-t]. The conversion reverses
the bits of each byte and costs only wiring. The field polynomial is x^128 + x^7 + x^2 + x + 1. The
H-power tables hold their powers in GF order.

Header parse
============

The header is in the PCIe base format. The engine reads only Fmt and Length, from TLP dword 0 (d0) of the
``tl_sop`` beat, and derives every size of the TLP from them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - definition
   * - Fmt
     - d0[7:5]
   * - Length
     - {d0[17:16], d0[31:24]}
   * - H, header dwords
     - 4 when Fmt[0] = 1, otherwise 3
   * - P, payload dwords
     - 0 when Fmt[1] = 0 (no data), otherwise Length, where Length 0 means 1024
   * - D, TLP dwords
     - H + P
   * - B, input beats
     - ceil(D/8)
   * - K, keystream beats
     - ceil(P/8)
   * - m, ciphertext blocks
     - ceil(P/4)
   * - n, GHASH blocks
     - m + 2

A TLP with Fmt[2] = 1 (a TLP prefix) is malformed. It is still framed and consumed by the H and P above.
A TLP that is not dropped has P of at most 128 (512 bytes), so D is at most 132, B at most 17, K at most
16 and n at most 34. A TLP therefore uses H^1 to H^34 at most.

GCM of a TLP
============

The AAD A is the H header dwords, zero-padded to one 128-bit block. The ciphertext C is the P payload
dwords after encryption, in m blocks, the last one zero-padded. Payload dword p is XORed with keystream
dword p, which is lane p mod 8 of keystream beat floor(p/8). The length block is
L = BE64(32·H) || BE64(32·P), the bit lengths as big-endian 64-bit numbers, so bus byte 0 of L is the most
significant byte of len(A).

The n blocks are X1 = A, X2 to X(m+1) = C, and Xn = L. The engine computes

  GHASH = X1·H^n + X2·H^(n-1) + ... + Xn·H^1

in GF(2^128), then T = GHASH xor E(K,J0) as 16-byte strings. The MAC is bytes 0 to 11 of T, and MAC dword
q holds T bytes 4q to 4q+3.

The output stream of a TLP is its D dwords, with the payload replaced by ciphertext, followed by the three
MAC dwords. The output beat format is given in *idetx interface*, section Link layer.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - stage
     - module
     - work
   * - S1
     - ``idetx_tl_rx``
     - Input register. Header parse on the ``tl_sop`` beat, drop and framing decisions, allocation of
       buffer space, descriptor and tag.
   * - S2
     - ``idetx_cipher``
     - Keystream rotated to the TLP's dword lanes (one-beat carry, rotation by H) and XORed into the
       payload lanes. Lanes beyond D are zeroed. The beat goes to the transmit-buffer write queues and to
       S3.
   * - S3
     - ``idetx_xbar``
     - Dword realignment crossbar, 16 dwords in (the current beat and the carried remainder) and 8 out, as
       two GCM blocks. H-power table addresses.
   * - S4
     - ``idetx_ghash_lane`` x2
     - Karatsuba pre-additions and leaf carry-less products, registered.
   * - S5
     - ``idetx_ghash_lane`` x2
     - Karatsuba recombination into a 255-bit unreduced product, registered.
   * - S6
     - ``idetx_ghash_acc``
     - ``acc <= (first pair ? 0 : acc) ^ product_even ^ product_odd``, the one-cycle accumulator loop.
   * - S7
     - ``idetx_ghash_acc``
     - Reduction modulo the field polynomial once per TLP, XOR with E(K,J0) and truncation into the MAC
       register (about five XOR levels).
   * - S8
     - ``idetx_txbuf``
     - MAC written into the transmit buffer, ahead of any data write waiting for the same macro.

S1 never waits, and nothing after S3 ever stalls. A table's read data is valid for one cycle only, because
the macro is not read again, so S4 to S8 must run every cycle. S2 can hold a beat for one cycle, in the
case described under `MAC latency`_.

GHASH pairs
-----------

Each GHASH cycle of a TLP takes a pair of blocks. Pair j holds X(2j+1) and X(2j+2), and when n is odd the
last pair holds Xn alone. The TLP therefore takes ceil(n/2) pairs, and a cycle never holds blocks of two
TLPs. Pair j is built from input beat j and at most one carried dword, because with a 3-dword header the
payload sits one dword off the block grid. A pair with j >= B has no input beat of its own and is a flush
cycle. ceil(n/2) - B is always 0 or 1.

The two blocks of a pair need adjacent powers, H^(n-2j) and H^(n-2j-1), so one power is even and one is
odd. Lane even always reads table even and lane odd table odd, and the crossbar steers each block to the
lane of its power's parity. A lone block's other lane gets a zero block. Both tables are read for every
pair, and their addresses are presented so that the macro samples them at the same edge that loads the
S3 pair register. The read data then arrives in S4 together with its block.

Each lane is a Karatsuba multiplier of ``KARATSUBA_DEPTH`` levels. Three were planned and 2 to 4 are
allowed. The first synthesis gave 74,361, 67,020 and 62,405 cells for the block at depths 2, 3 and 4, so
the depth is 4, which comes nearest the planned 50,000 cells. At depth 4 a lane has 81 leaf products of
8 x 8 bits (27 of 16 x 16 bits at depth 3). The depth changes area and
the S4 and S5 timing only, never throughput or latency. Products are summed unreduced and the sum is
reduced once per TLP, which gives the same result because reduction is linear.

MAC latency
-----------

MAC latency is counted in clock edges after the edge that accepts the TLP's last beat, and its limit is
11. The count for a TLP alone is:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - event
     - edge, no flush
     - edge, flush
   * - last beat accepted into S1
     - 0
     - 0
   * - S2
     - 1
     - 1
   * - S3, pair of the last beat
     - 2
     - 2
   * - S3, flush pair
     - (none)
     - 3
   * - S4
     - 3
     - 4
   * - S5
     - 4
     - 5
   * - S6
     - 5
     - 6
   * - S7, MAC register
     - 6
     - 7
   * - S8, MAC written
     - 7
     - 8
   * - S8, when the reader holds that macro
     - 8
     - 9

Because ``tl_ready`` is a register, the beat after a TLP's last beat can be accepted before the engine
sees in S1 that the TLP needs a flush cycle. That beat then waits one cycle in S2 while S3 runs the flush
pair. That adds one edge to the TLP behind, so the worst case is 9 + 1 = 10, against the
limit of 11.

A second beat must not queue behind the first, or the count would grow to 11 and then 12. So when the
beat in S1 during cycle k is the last beat of a TLP that needs a flush cycle, ``tl_ready`` is low in
cycle k+1. S1 then never waits and S2 waits at most one cycle. Descriptor writes never stall S1, and
key-load table writes are made only in cycles in which S3 reads no table, so neither adds to the count.

The top level carries an assertion that fails when a MAC is written later than 11 edges after its TLP's
last beat, and assertions that an accepted beat never waits for a tag, keystream, buffer space or a
descriptor, and that no write queue pushes back.

Throughput
==========

The sustained workload is a stream of back-to-back memory writes with 4-dword headers and 512-byte
payloads (Length 128), with the tag and keystream channels always ready and ``ll_credit`` high in every
cycle. Such a TLP has 17 input beats, 34 GHASH blocks (17 pairs, no flush) and 135 output dwords
(17 beats). Every stage must therefore pass one beat per cycle with no bubble between TLPs, and the
workload run must show exactly one output beat per cycle after the first.

A stream of TLPs keeps one output beat per cycle when no stage spends more cycles on a TLP than its
output beats. The cost of each stage per TLP is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - cycles per TLP
   * - input (S1, S2)
     - B, or B + 1 when the TLP needs a flush cycle (``tl_ready`` low for one cycle)
   * - GHASH (S3 to S6)
     - ceil(n/2) = ceil(P/8) + 1
   * - buffer reader
     - nbuf = ceil((D+4)/8), the buffer beats of the TLP (see `Transmit buffer`_)
   * - output
     - nout = ceil((D+3)/8)

A TLP needs a flush cycle exactly when ceil(n/2) = B + 1, so the input costs max(B, ceil(n/2)). B is never
more than nout.

When P is a multiple of 4 dwords (16 bytes, zero included) and H is 3 or 4, every stage costs exactly
nout. With P = 8j, ceil(n/2) = j + 1 and nout = j + ceil((H+3)/8) = j + 1. With P = 8j + 4,
ceil(n/2) = j + 2 and nout = j + ceil((H+7)/8) = j + 2. D mod 8 is then 0, 3, 4 or 7, and nbuf differs
from nout only when D mod 8 is 5. A stream of such TLPs, including reads without data, therefore keeps
one output beat per cycle once the MAC latency has settled, which can leave one idle output cycle after
the stream's first TLP. From idle, the first TLP's ``ll_sop`` comes 11 edges after its last beat is
accepted (12 with a flush cycle), and each later TLP's one edge later, counted from its own last beat, as
`MAC latency`_ allows. The sustained workload has no such idle cycle.

Any other TLP costs at most one cycle more than its output beats. Since H >= 3,
nout >= ceil((P+6)/8) >= ceil(P/8), so ceil(n/2) <= nout + 1, and nbuf <= nout + 1. The extra cycle comes
from the GCM length block and the zero padding of the last payload block.

tl_ready
========

``tl_ready`` for cycle k+1 is a register computed in cycle k without looking at the ``tl_`` pins. In
cycle k the engine does not know whether the beat offered in that cycle is accepted and cannot see its
header, so one beat is always blind. ``tl_ready`` is high only if every beat that can be accepted at the
next two edges, taking the worst case over what the blind beat is, finds on hand:

* a tag (E(K,J0)) for each of them that can start a TLP,
* the keystream that the beat will consume, where beat b of a TLP consumes keystream beat b if b < K and
  a TLP's K comes with its tag (a read, with K = 0, needs no keystream),
* for each of them that can start a TLP, 17 free transmit-buffer beats and one free descriptor, net of
  every allocation already made.

17 is the largest nbuf of a TLP that is not dropped (D = 132 gives ceil(136/8) = 17). ``tl_ready`` is
also low in the cycle after a TLP that needs a flush cycle (see `MAC latency`_), while the key-load
sequencer holds it (see `Key load`_) and while the core is in reset. While the engine is halted after a
fatal error, ``tl_ready`` is high from the edge given in `Errors and drops`_, also while a key load runs,
and beats are discarded.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - instance
     - macro
     - use
     - organization
   * - ``u_hpt_even``, ``u_hpt_odd``
     - ``fakeram_256x128``
     - H-power tables
     - 8 key slots of 32 powers each per table
   * - ``u_txb0`` to ``u_txb3``
     - ``fakeram_256x128``
     - transmit buffer
     - 512 beats in two banks of two macros
   * - ``u_dq``
     - ``fakeram_256x64``
     - descriptor queue
     - 512 descriptors, two 32-bit descriptors a row

Every macro is single-port, and its read data is valid for one cycle after the read edge. Each sits behind
a wrapper (``idetx_sram_256x128``, ``idetx_sram_256x64``) with its own chip enable, so every macro of a
bank is addressed on its own. The kit's behavioural model ORs a write into the old word. Simulation
therefore uses the project's own model of each macro, in which a write replaces the word, and names it as
the macro's model for sign-off.

A macro's chip enable is high in exactly the cycles in which it is read or written, as the table gives,
and low in every other cycle, which saves power. A read and a write never share a cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - instance
     - read
     - write
   * - ``u_hpt_even``, ``u_hpt_odd``
     - every pair that the crossbar produces in S3, flush pairs included, at the pair's table address
     - a power that the key-load sequencer writes into that table
   * - ``u_txb0`` to ``u_txb3``
     - every beat of the macro's bank that the output reader reads (``rd_valid``). The macro of dwords 4
       to 7 is read only when at least four output dwords of the TLP, its MAC included, remain from that
       beat (``rd_hi``).
     - a MAC for the macro, arriving or waiting in its slot, or else the oldest data half of its write
       queue, in a cycle in which the reader does not read the macro
   * - ``u_dq``
     - a row fetched into the reader's two-row buffer, in a cycle without a row write
     - a row of two descriptors, in the cycle after the odd descriptor of the pair is pushed

No port shows whether the transmit buffer keeps this rule. The output reader takes the read data of a
bank only in the cycle after it has read that bank, so a chip enable that stayed high in idle cycles would
change only read data that nothing uses, and would cost only power. The rule for ``u_txb0`` to ``u_txb3``
is therefore proved on the transmit buffer, as described in *idetx testbench*, section Mutants.

H-power tables
--------------

Power k (1 to 64) of slot s is in table even when k is even and in table odd when k is odd, at row
s·32 + floor((k-1)/2). The 8 slots of 32 rows fill the 256 rows of each table.

Transmit buffer
---------------

The buffer holds 512 beats. Beat address a[8:0] selects bank a[0] and row a[8:1]. Bank 0 is ``u_txb0``
(dwords 0 to 3) and ``u_txb1`` (dwords 4 to 7), and bank 1 is ``u_txb2`` (dwords 0 to 3) and ``u_txb3``
(dwords 4 to 7).

A TLP occupies nbuf = floor((D-1)/8) + 1 + ((D-1) mod 8 >= 4) = ceil((D+4)/8) beats, contiguous from a
beat boundary and modulo 512. Its space is reserved from its header in S1, and ``tl_ready`` has already
made sure that the space is free. Data beats are written as they leave S2, and the last one writes only
the halves that hold data. The MAC goes into lanes 0 to 2 of the 4-dword half that follows the half
holding dword D-1, and lane 3 of that half is zero. It is a separate write of one macro. The output aligner
moves the MAC left by s = 4·ceil(D/4) - D dwords so that it follows the data.

The reader has priority. It reads one beat per cycle from both macros of a bank, and since consecutive
beats alternate banks, each macro is read at most every other cycle. Writes wait in a queue per macro and
use every cycle in which their macro is not read, and a MAC write goes ahead of the data in its queue. A
TLP is released to the reader only when its MAC and all its data are written.

A MAC that cannot be released in the cycle in which it arrives, because its macro is being read or a data
half of its TLP or of an older one still waits in a queue, joins a release queue of four entries. In
simulation such a MAC has always been released in the next cycle, so the queue has never held two MACs.
Whether two can ever wait in it at once has not been proved either way. It depends on how long a data half
can wait for its macro against how soon a MAC follows the last data half of its TLP.

With 512-byte TLPs the schedule has no slack. A TLP has 17 buffer beats. Its data fill 33 halves (the last
beat holds dwords 128 to 131 in its low half) and its MAC fills the 34th. The reader makes 34 macro reads
for the 17 beats. In 17 cycles the four macros offer 68 macro cycles, and the 34 reads and 34 writes use
every one. The MAC's half is empty in the cycle of the last data beat, so its macro misses one write slot
there and gains one later, and the queues carry one standing entry in steady state.

A write queue grows beyond that standing entry when a MAC takes its macro's free cycle while data for the
same macro waits. A MAC is written 5 or 6 cycles after its TLP's last data beat, and MACs for one macro
arrive at least two cycles apart, so at most three MACs can fall in that window. That count does not bound
the queue, because the testbench's slots, resets and apb runs fill a queue to all of its 4 entries. Each
macro also has a one-entry MAC slot. No run has pushed a write into a full queue, which the transmit
buffer's assertion ``assert_queue_room`` would report, but that the queues never push back is not proved.
A search over sequences of TLP sizes found 5 entries only if every MAC came three cycles later than the
pipeline delivers it. A TLP whose MAC needs a beat of its own always has a flush cycle, so its successor
waits in S2 and two data writes never reach one bank in consecutive cycles. A MAC waits at most one cycle
for its macro, which is the extra edge in the latency count.

Descriptor queue
----------------

A descriptor (start address, D, stream, key slot) is written at S1 for every allocated TLP. Two
descriptors share a 64-bit row, so a TLP costs one macro access. The even descriptor waits in a register
until its partner arrives, and the reader takes it from that register if it needs it sooner. The reader
fetches rows into a two-entry register. Writes have priority over reads. A stream of one-beat TLPs then
uses one write and one read for every two TLPs, which keeps one beat per cycle. The buffer holds at most
512 TLPs (one beat each), which the 512 descriptors cover.

Tag and keystream buffers
-------------------------

Tags wait in a tag FIFO ahead of S1. ``tl_ready`` needs a tag on hand for each of the two beats that can
start a TLP at the next two edges, and a tag takes two cycles between the registered ``aes_tag_ready``
and its write into the FIFO. The FIFO has 4 entries, two on hand and two in that refill loop, which lets
a stream of reads take one tag per cycle. The keystream buffer has 4 beats for the same reason.

At S1 each allocated TLP pushes its context (E(K,J0) and its MAC address) into a context FIFO, and the
accumulator pops it at S7. A TLP reaches S7 at most 8 edges after its last beat (7 with a flush cycle, and
one more after a wait in S2), and last beats fall on distinct edges. At most 8 TLPs are therefore between
S1 and S7 at once, and the context FIFO has 8 entries.

Key load
========

The neighbor presents H for a slot on the hash-key channel. The registered ``aes_h_valid`` sets the
slot's pending flag at once, and S1 drops every new TLP on a slot that is pending or not valid. Each slot
counts its users, from the cycle a TLP that is not dropped leaves S1 until its last H-power read in S3.
When the presented slot's count is zero and no other load is running, the sequencer takes H (one-cycle
``aes_h_ready``) and clears the slot's valid flag. It then computes H^1 to H^64 with its own digit-serial
GF multiplier (8-bit digits, 16 cycles a reduced product), writes each power into its table, and finally
sets the slot valid and clears its pending flag. Only one load runs at a time. A load takes about 1,100
cycles (63 products of 16 cycles and 64 table writes, an estimate) and always ends within 2,000 cycles of
``aes_h_ready``.

A table write needs a cycle in which S3 does not read that table. For each write the sequencer raises its
hold, ``tl_ready`` goes low until a bubble reaches S3, and the write is made in the first cycle in which
S3 does not read that table. A TLP already accepted is never delayed by a table write, and there is no
ban on writes between a TLP's last beat and its MAC. Each of the 64 writes costs other slots' traffic a
few input cycles, so throughput drops while a load runs.

After a core reset every slot is invalid and not pending. You must load a slot before traffic uses it and
move traffic to another slot before you reload it. The outcome of a load that meets traffic on its own
slot is given in *idetx interface*, section Requests that meet.

Errors and drops
================

Malformed input never stalls the engine. Every decision is made at S1. A non-fatal error drops one TLP,
and a fatal error halts the engine until a core reset. The ERROR bits and counters are specified in
*idetx interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - condition
     - class
     - ERROR bit
   * - P > 128 (Length 0, which means 1024, included)
     - non-fatal
     - malformed
   * - Fmt[2] = 1 (TLP prefix)
     - non-fatal
     - malformed
   * - key slot not valid, or with a key load pending
     - non-fatal
     - slot
   * - ``tl_eop`` on a beat other than beat B-1, or missing on beat B-1
     - fatal
     - framing
   * - ``tl_dwen`` not 8'hff before the last beat, or not the expected mask on the last beat
     - fatal
     - framing
   * - ``tl_sop`` where a continuation beat is expected, or missing where a TLP must start
     - fatal
     - framing
   * - ``aes_tag_ks_beats`` differs from K by the header
     - fatal
     - tag count

A dropped TLP consumes its own tag at S1 and its K keystream beats (one for each beat b < K, as usual).
It is not allocated, written or sent, it adds one to the drop counter, and it sets its sticky bit. A TLP
that meets both non-fatal conditions sets only the malformed bit and counts once. A beat with a framing
error and a tag count mismatch sets only the framing bit.

A fatal error halts the engine. The offending TLP and every later beat are discarded, and ``tl_ready``,
``aes_ks_ready`` and ``aes_tag_ready`` are high from the second edge after the edge that accepts the fatal
beat until the core reset, so that the neighbors drain. In the cycle that starts at the edge that sets
STATUS.HALTED, one edge earlier, each of them can still be low. Nothing more is allocated.
TLPs ahead of the offending one complete and are sent. The offending TLP never gets its MAC, so the reader
stops in front of it. The halt lasts until a core reset. Key loads are not affected by the halt. A fatal
error does not count as a drop.

Release and output
==================

A TLP is released when its MAC and all its data are written. The release latency is R = 4. With the
output idle and credit available, ``ll_valid`` with ``ll_sop`` of the TLP is first high in the cycle that
starts 4 edges after the edge of its last write, which is its MAC write unless a data half still waits
in a queue. The MAC latency of a TLP that finds the output idle can therefore be read at the ports: it is
the edge that starts the ``ll_sop`` cycle, minus 4, minus the edge that accepted the last beat.

TLPs leave in the order in which they were accepted, without the dropped ones. The credit rule is
specified in *idetx interface*, section Link layer.

Drain status
============

A TLP being sent when the core reset arrives stops without ``ll_eop`` (*idetx interface*, section Resets
at the ports), and up to release 1.3 no register showed that the engine had drained. Software therefore
could not tell when it was safe to reset the core, reload a slot or let the drive enter standby. Release
1.4 added STATUS.IDLE for this, as a metal-only change on the masks of release 1.3, and release 2.0
carries the same logic in its RTL. The bit is built from state that the engine already holds, with a few
gates and no register of its own. Its edges are
specified in *idetx interface*, section IDLE.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - state
     - what it covers
   * - ``free_descriptors[9]`` (S1)
     - Set only at 512 free descriptors, since the count never exceeds 512. An allocated TLP counts from
       the edge that ends its ``desc_push`` cycle until the edge at which the link layer takes its last
       beat, because ``tlp_retire`` is registered together with ``ll_eop``.
   * - ``desc_push`` (S1)
     - The cycle between an allocated TLP's first beat in S1 and its count.
   * - ``expect_sop`` (S1)
     - The rest of a TLP whose first beat has passed S1, dropped TLPs included.
   * - ``pin_valid`` and ``ready_before`` (S1)
     - A beat in the input register, so IDLE falls at the edge that accepts a first beat.
   * - ``request_valid`` and ``busy`` (key load)
     - A hash key presented and a load running. The registered ``aes_h_valid`` sets the slot's pending
       bit one edge later, and the neighbor holds it until ``aes_h_ready``. ``busy`` falls at the edge that
       clears the pending bit, so the two stand for the eight pending bits with one gate.
   * - ``halted``, ``free_descriptors[8:0]`` (S1) and ``s2_last`` (S2)
     - The halt, below.

Without a halt, IDLE is ``free_descriptors[9] & expect_sop & !desc_push & !(pin_valid & ready_before)``,
with no key load. A fatal error stops S1, so its position and input register no longer count. The TLPs
ahead of the offending one still retire, and the count returns to 512 free descriptors unless the
offending TLP's first beat was allocated. That TLP keeps its descriptor, because its MAC never comes.
Its beats before the fatal one went to S2, and the last of them was not its last beat, so ``s2_last`` is
0. Otherwise the last beat that S1 passed to S2 was the last beat of an allocated TLP. While halted,
IDLE is therefore ``free_descriptors[9] | (&free_descriptors[8:0] & !s2_last)``, with no key load.
``s2_last`` has no reset, but it matters only at 511 free descriptors, which needs a TLP allocated after
the reset. STATUS bit 2 takes IDLE in the read multiplexer, and the read register samples it with the
other STATUS bits.

Clocks
======

``clk`` (1.0 GHz) clocks the whole data path, the seven macros and the pass-through. ``pclk`` (100 MHz,
asynchronous to ``clk``) clocks only the APB slave. In the functional mode both run at their own rates. In
the scan shift mode both run at 100 MHz. The clock uncertainty is 30 ps for setup and 8 ps for hold.

The ``clk`` tree is built from its pin on the east edge, and the SRAM clock pins hang on leaves of the
register tree. After the tree is built, the flow balances the register leaves at SS. A late branch moves
to an earlier net of its own branch, and an early leaf gets a delay buffer. The port registers must then
lie within 5% of the period (50 ps) of the mean register arrival, since the port budgets count from that
mean.

APB accesses cross to the core-domain registers through a four-phase request and acknowledge handshake.
Request and acknowledge each pass a two-flop synchronizer (``idetx_sync``). The address, write data and
direction are held stable while a request is open, and the read data while the acknowledge is high, so
they cross as qualified data. Each of these crossings is bounded by ``set_max_delay`` of one core period
with ``-ignore_clock_latency`` and has ``set_false_path -hold``. The core reset reaches the pclk side
through a synchronizer as well, so that an APB access can end with an error when it meets a core reset.

The core acts on a request only in the first cycle in which its synchronized copy is high, so each access
is performed once. A write takes effect, and a read samples its register, at the second core edge after
the synchronized request rises. The acknowledge rises one edge later and crosses to the pclk side, and
``apb_ready`` rises no earlier than the third pclk edge after the acknowledge. An access is therefore
performed more than two pclk cycles before ``apb_ready`` rises. An error raised by a TLP that is accepted
after that point stays set, even when a write that clears its ERROR bit is still open.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low and may change at any time
relative to the clocks. Each passes an ``idetx_reset_sync`` of four flip-flops on its own clock. The first
two have asynchronous clear and form the synchronizer proper. The two after them are plain flip-flops, and
the logic uses the last one as a synchronous active-low reset. Every other flip-flop is a plain D
flip-flop with a synchronous reset where a control state needs one, and data registers have no reset.

The two plain stages make the assertion synchronous as well as the release. The output of the first two
stages falls as soon as the pin falls, at any point in the cycle. If the logic sampled it directly, every
flip-flop with a synchronous reset would see an asynchronous edge on its D input, a path that static
timing cannot check and that can leave flip-flops metastable or split between reset and run in that
cycle. The third stage resolves that edge and the fourth drives the reset tree as an ordinary timed path.

The logic therefore enters reset 2 or 3 edges after its pin falls and leaves reset 4 edges after the pin
rises (one more in silicon when the first stage resolves late). In the cycles before it enters reset the
logic runs on, and a port can still complete a transfer there. Every clock gate's enable is high while its
logic is in reset, so that the synchronous resets act.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - reset
     - what it alone does
     - minimum length
   * - ``rst_n``
     - Clears the pipeline, the tag, keystream and context FIFOs, the buffer and descriptor pointers, the
       write queues, the slot valid and pending flags, the key-load sequencer, the credit count and every
       core register, and ends a halt. Holds ``tl_ready``, every ``aes_*_ready`` and ``ll_valid`` low. A
       TLP being sent is cut off without ``ll_eop``. The macro contents are kept but unused. The
       pass-through has no reset and runs on. An APB access that meets it ends with ``apb_slverr``.
     - 4 ``clk`` cycles and 4 ``pclk`` cycles, so 40 ns at the stated clocks.
   * - ``presetn``
     - Clears the APB slave and drops its open request. Holds ``apb_ready`` low. The core registers keep
       their values, and the core completes the open handshake.
     - 4 ``pclk`` cycles.

Four cycles of a reset's own clock carry the assertion through all four stages, so the logic is in reset
before the pin is released, whatever the phase of the pin. One synchronous reset edge then clears every
control register, and with it every pipeline stage, queue and handshake state, since each data register
is qualified by a control register. ``rst_n`` must also last 4 ``pclk`` cycles, because the pclk side has
to see every core reset through its own synchronizer to end an open access with an error. The core acts
only on a request that rises after its own reset has ended.

The outcomes that you can observe at the ports when a reset meets an access or a transfer are given in
*idetx interface*, sections Resets at the ports and Requests that meet.

Scan and clock gating
=====================

Every flip-flop except those of the reset synchronizers is on a scan chain. There are 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk`` flip-flops, and the longest of them is
at most 5% longer than the shortest. Chain 15 holds the ``pclk`` flip-flops. The chains are stitched in
placement order by the flow, the RTL leaves ``scan_in`` unread and ties ``scan_out`` to zero, and no chain
ends on the first stage of a synchronizer. In ``test_mode`` each reset synchronizer's output is its reset
pin, through a multiplexer after the last stage, so the tester controls the logic's reset directly.

Every register group that has an enable is clocked through ``idetx_clock_gate``, which wraps the kit's ICG
cell. This covers the stages S1 to S8, the lanes, the queues, the sequencer and the APB registers. The
gate's test enable is ``scan_en``, so every gated clock runs during shift. The pass-through has no enable
and is not gated.

Each SRAM macro is clocked through a gate of its own in its wrapper, enabled by the macro's chip enable
in that cycle, since the kit charges the macro's clock pin on every edge whether or not it is accessed
(1.345 pJ, or 2.69 mW a macro at 1 GHz). A macro that is not accessed therefore holds its read data
instead of driving it unknown, and no logic reads that data: the lanes load H-power read data only in the
cycle after a table read, and the transmit buffer and the descriptor queue only in the cycle after their
own reads. The gate stands in the register tree where a leaf buffer would stand, so the macro keeps the
registers' clock arrival, and its enable must be set up at the gate, one gate delay ahead of the chip
enable at the macro.

Threshold voltages
==================

Flip-flops and clock gates are RVT, which leaks about a sixth of LVT at SS, and the clock stage of the
flow takes to LVT only the registers and gates that start or end a path within 30 ps at SS after the tree
is built. The tree's buffers stay LVT: the port budgets follow the tree's mean arrival, and a slower tree
would move them and the port-register skew for a few microwatts. After routing, a recovery stage moves
cells from LVT to RVT while the final ECO's own repair margins hold (10 ps of setup, 6 ps of hold and
15 ps of slew), so that the ECO takes no cell back. The XOR2, XNOR2 and half-adder cells stay LVT, since
the kit's RVT versions have other arcs in the fast Liberty than in the slow one and are on the flow's
dont-use list. The scan flip-flops and the clock gates on that list are kept out of mapping only.

Floorplan
=========

The core is a 3:2 rectangle with its long edges north and south, between the transaction layer to the
north and the link layer to the south. It was sized at 46% utilization (cells, taps and macros over the
core area) to give the wire-bound center room, and at RTL freeze the outline was frozen at that size: the
die is 257.094 x 172.800 um (44,426 um2), and the core 252.774 x 168.480 um with a 2.16 um margin on each
side. The flow settings hold these figures, so an RTL change no longer moves the outline, and the
utilization that a netlist gives is reported at each stage.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area or size
   * - standard cells with scan flip-flops, 62,405 cells after synthesis
     - 10,255 um2 (planned 8,000)
   * - six ``fakeram_256x128`` of 16.72 x 84.00 um
     - 8,427 um2
   * - one ``fakeram_256x64`` of 16.72 x 42.00 um
     - 702 um2
   * - core at 46%
     - (10,255 + 9,129) / 0.46 = 42,140 um2 (planned 37,200)
   * - 3:2 outline
     - 252.3 x 168.2 um (planned 236 x 158)

The table gives the sizing at freeze. Two 84 um macros cannot be stacked in 168 um, so all seven
macros stand side by side in one band along the south edge, above a 14 um output strip. The band and the
strip take 98 um of the height and leave 70 um for the lanes row and the north input strip. The first
placement shows whether the lanes row needs more height, which the band's channels and the north strip can
give.

::

   north  tl_ pins (x 20-190)                                 rxf_out pins (x 195-236)
   +------------------------------------------------------------------------------+
   | S1 input, S2 keystream alignment and cipher, S3 crossbar          PT stage B |
   |------------------------------------------------------------------------------|
   | aes_ regs | lane even (S4, S5)   | S6, S7 accumulator |  lane odd (S4, S5)   |
   |------------------------------------------------------------------------------|
   | u_hpt_even | u_txb0 u_txb1 | u_dq | u_txb2 u_txb3 |           u_hpt_odd      |
   | (R180)     | channels: write queues, read muxes, descriptors |   (MX), PT bus |
   |------------------------------------------------------------------------------|
   | output aligner, ll_ registers                                     PT stage A |
   +------------------------------------------------------------------------------+
   south  ll_ pins (x 70-170)                                 rxf_in pins (x 195-236)

Macro band
----------

A fakeram macro has all its pins on one side edge, on M4, with ``rd_out`` in the bottom 37 um, ``wd_in``
above it and the address and controls at the top. The macro blocks M1 to M4 only. The H-power tables stand
at the two ends of the band, ``u_hpt_even`` in R180 (pins east) and ``u_hpt_odd`` in MX (pins west), so that
their read data leaves from the top of the band, right under their lanes. The S4 cone from a table's
output is built in LVT. The transmit-buffer macros and ``u_dq`` stay in R0 or MY, with read data at the
bottom toward the output aligner. Each macro's pin edge faces a channel at least 15 um wide, and a channel
serves at most two pin edges. Back edges carry no pins, so two macros that turn their backs to each other
abut. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - instance
     - orientation
     - pin edge
     - channel
   * - ``u_hpt_even``
     - R180
     - east
     - channel 1, shared with ``u_txb0``
   * - ``u_txb0``
     - R0
     - west
     - channel 1, back abutting ``u_txb1``
   * - ``u_txb1``
     - MY
     - east
     - channel 2, shared with ``u_dq``
   * - ``u_dq``
     - R0
     - west
     - channel 2, back toward channel 3
   * - ``u_txb2``
     - R0
     - west
     - channel 3, its own, back abutting ``u_txb3``
   * - ``u_txb3``
     - MY
     - east
     - channel 4, shared with ``u_hpt_odd``
   * - ``u_hpt_odd``
     - MX
     - west
     - channel 4

The band needs 7 x 16.72 = 117 um of macros and four channels of at least 15 um, which is 177 um. It
spans the core width less 14 um at each end, about 224 um of the 252.3 um, and the four channels share the
free width equally, 26.7 um each, which leaves 11.7 um over the minimum in each channel. Macros lie
flush with the core edge or at least 14 um from it, on the placement grid, with 5 um halos and soft
blockages over their channels. ``u_hpt_odd`` ends 14 um from the east edge, under the pass-through pins.

Data flow and pass-through
--------------------------

The input stages form a strip along the north edge, under the ``tl_`` pins. The crossbar feeds both lanes
from the top center, the lanes' products meet at the accumulator in the center of their row, and the MAC
and the ciphertext go down to the band. The AES registers sit at the west end of the lanes row, next to
their pins.

Pass-through stage A sits on the south edge under the ``rxf_in_`` pins and stage B on the north edge under
the ``rxf_out_`` pins. The 288 wires between them run on M7 and M5 over ``u_hpt_odd``, which blocks only
M1 to M4, so the bus never crosses the lanes. Over the 16.72 um macro width there are 348 M5 tracks
(48 nm pitch) and 261 M7 tracks (64 nm pitch), and the bus takes 288 of these 609, or 47% (slightly more
where the M5 power straps cross the macro). The run of about 160 um on M7 is under 30 ps (estimate).

Pins
----

Pins on the north and south edges are on M5 and pins on the east and west edges on M4, both at a 48 nm
pitch. ``clk`` sits in the middle of the east edge. Every pin range uses well under half of its
tracks. The table gives the ranges of the planned 236 x 158 um outline. The pin script places each range
relative to the built core and the macro band, so on the built 252.3 x 168.2 um outline each range is a
little longer and its density lower.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 16 16 16

   * - edge
     - pins
     - count
     - range
     - um per pin
     - tracks used
   * - north
     - ``tl_`` (transaction layer)
     - 279
     - x 20 to 190
     - 0.61
     - 8%
   * - north
     - ``rxf_out_`` (pass-through exit)
     - 288
     - x 195 to 236
     - 0.14
     - 34%
   * - south
     - ``ll_`` (link layer)
     - 276
     - x 70 to 170
     - 0.36
     - 13%
   * - south
     - ``rxf_in_`` (pass-through entry)
     - 288
     - x 195 to 236
     - 0.14
     - 34%
   * - west
     - ``aes_`` (AES neighbor)
     - 529
     - 158 um
     - 0.30
     - 16%
   * - east
     - APB, clocks, resets, scan
     - 119
     - 158 um
     - 1.33
     - 4%

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry the power mesh. The standard-cell rails are on M1 and M2.
Between the rails and M8 there is one layer of M5 straps (0.12 um, 10.8 um apart for each rail), which
also reaches the macros' M4 power pins through a macro grid of M5 straps 5.4 um apart, and M3, M4, M6 and
M7 carry only vias. Each M5-to-M8 stack has at most seven rows of cuts, so that its M6 pad stays under the
0.64 um maximum height of an M6 shape. M8 and M9 carry nothing else, so their straps are 1.7 um wide (the
deck allows under 2 um) and 5.556 um apart for each rail (50 um over nine), which costs no signal track.
More stacks side by side, one at every M5 and M8 crossing, make up for the cuts that the seven-row limit
took from each stack.

The grid is fed from a bump array on M9 with a 50 um pitch for each rail, each bump a 16 um pad on an M9
strap of its rail, never from the whole strap length. Both rails share one 25 um lattice fitted to the
core with equal margins (13.9 um east and west, 21.7 um north and south): VDD takes the even columns of the
even rows and VSS the odd columns of the odd rows, 15 bumps each. Every point of the core is then about as
near a VSS bump as a VDD bump, and the farthest point of a rail, a core corner, lies 61 um from its nearest
bump of that rail. The strap pitch puts a VSS strap 25 um from every VDD strap, so each bump stands on a
strap at its lattice position.

Static IR drop is at most 3% for each rail at the SS corner (0.63 V), which is 18.9 mV. It is computed at
the power of the sustained workload, with the cell activity of that run, 3 mW for each ``fakeram_256x128``
and 2 mW for the ``fakeram_256x64``. The macros alone draw 20 mW, about 32 mA at 0.63 V. Sign-off counts
each macro at its Liberty power on the workload plus that figure, 40.6 mW for the seven in run r16eco,
which is harsher than this specification. The grid is designed to meet 3% on that count.

The budget below splits the drop at SS by segment, for a rail current of 114 mA (72 mW at 0.63 V, the
total of run r16eco). Logic draws about 1.5 uA/um2 and each macro 9.3 mA over its 1,404 um2 (6.6 uA/um2).
Sheet and cut resistances are the platform wire model's at minimum width (M8 and M9 taken as M7), and the
mesh counts as a sheet of 0.40 x 5.556 / 1.7 = 1.31 ohm per square in each direction.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - segment
     - basis
     - drop
   * - bump into the M8 and M9 mesh, to the farthest point
     - 7.6 mA a bump, (I x 1.31 / 2 pi) x ln(61 / 4)
     - 4.3 mV
   * - M8 to M9 cuts
     - about 200 cuts at every crossing
     - under 0.1 mV
   * - M5-to-M8 stacks
     - 7 cuts each of V5, V6 and V7 (4.0 ohm); 90 uA each over logic, 200 uA over a macro
     - 0.4 to 0.8 mV
   * - M5 straps between stacks
     - 5.556 um of 3.9 ohm/um, fed at both ends
     - 0.2 mV
   * - M2-to-M5 stacks
     - one cut each of V2, V3 and V4 (46 ohm), 9 uA each
     - 0.4 mV
   * - M1 and M2 rails between M5 straps
     - 10.8 um of 28 ohm/um, fed at both ends
     - 0.3 mV
   * - macro pins to the macro grid
     - 110 M4 pins a rail on each macro
     - 0.2 mV
   * - total at the farthest logic cell
     -
     - 5.7 mV (0.9%)

Local current density runs up to three times the average where registers and clock buffers crowd, which
triples the lower four rows, so the design point is about 8 mV (1.3%) against the 18.9 mV limit. The
flow's own estimate (``make ir-estimate``, OpenROAD's grid solver on the placed database with the bumps
as its only sources, 0.1 activity on every input and the macros' stated power added, 68 mW in all) gave
9.2 mV (1.46%) on VDD and 13.2 mV (2.09%) on VSS, the worst VSS cell at the south-west corner of the
core, between the edge and ``u_hpt_even``. Sign-off's figure on the routed database is in the run
records.

Spare cells
===========

The base layers hold spare cells, so that a later fix of the logic can be made in the metal layers alone.
The spares stand in groups, each of one fixed mix, spread with the logic. A change then takes the spares
of the nearest groups, and only the nets that it touches are routed again.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell (RVT, ``XOR2x1`` LVT)
     - per group
     - use in a change
   * - ``INVx2``
     - 2
     - polarity, and the select inverter of the mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decodes, enables and qualifiers
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an AND-OR or OR-AND term in one cell, such as a set or clear added to an enable
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one of the inverters, since the kit has no mux cell, such as a new field on a read path
   * - ``XOR2x1``
     - 1
     - an inverted bit, a compare or a parity
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a delay on a hold path, or a repeater on a long new net
   * - ``SDFHx1`` on ``clk``
     - 1
     - a new state bit or a retimed signal
   * - ``TIELOx1``
     - 1
     - ties every input of the group

From release 2.0 the spares are RVT, like the flip-flops, except the XOR2, whose RVT version is on the
flow's dont-use list. An RVT spare leaks about a quarter of its LVT twin at SS, and a metal-only change
can never move it to another flavor. The cost is a gate 25 to 30% slower at SS in a later change, which
the short local repairs that spares serve can take. Up to release 1.4 the spares were LVT. A group takes 1.6 um2. The flow adds the groups
after global placement and the first repair, at 1.6% of the placed cell area. The core is divided into bins
of 16.2 um, and every bin with at least a fifth of the mean bin's cell area takes one group, the rest
following the cell area. Further groups then go to the logic cell farthest from any group until every
logic cell lies within 30 um of one. Each group starts at the logic cell nearest the center of its bin
(or of its slice of the bin), so none starts in a macro halo, and legalization puts its cells in nearby
free sites. The four groups nearest the ``pclk`` registers of the APB slave hold a second ``SDFHx1``, on
``pclk``, for a change of the register interface.

In release 1.3 (run r24) this gave 119 groups, 110 by cell area and 9 for reach, or 190.6 um2 and
1.57% of the cell area. Every logic cell lies within 38.7 um (Manhattan distance, after legalization
and repair) of a spare of each kind, and every ``pclk`` register within 3.7 um of a ``pclk`` spare
flop. ``scripts/check_spares.tcl``, one of the project's own checks, measures these figures and fails
above 40 um or outside 1 to 2% of the cell area.

Every spare input is tied low through its group's tie cell, and the gates' outputs are open. The spare
flops hang on the clock tree like other flops (their ``D`` is tied) and are stitched into the scan chains,
so a flop that a change takes is already scanned. The gates and ties are ``dont_touch`` from placement
on. The flops become ``dont_touch`` at the end of global routing, after the clock tree is built and
repaired, since the tree builder does not take a ``dont_touch`` sink. No later stage resizes, buffers,
removes or swaps a spare to another Vt. Chain balance, the port-register skew, the hold-cell share and the
scan shift check all count the spares.

Hierarchy
=========

idetx is hardened as one flat level, with no partition inside it and no level above it in this
repository. Flat timing across a hierarchy therefore does not arise, and the whole 3% IR-drop limit belongs
to this level.

Status
======

RTL freeze: declared at commit 66bfce6. The last changes before it took the output reader's late
signals (issue, start, head_pop, send) off clock-gate enables and off the enables of the output slot
tags, as the clock-tree and global-route timing reports called for. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit message.

Whole sign-off run r16eco (run record *Second whole sign-off run, the ECO stage and the final-netlist
bench*) missed setup at SS by 17.5 ps on 15 endpoints, from ``u_ll_tx.send_slot[0]`` across the
256-bit output aligner to the ``ll_data`` registers through four placement buffers, and by 12.5 ps from
``u_xbar.flush_pending`` to ``blk_even``. For that reason each dword of the output aligner and of the
crossbar's pair register now selects with its own copy of that register, which loads the same value in
every cycle and is kept as a flop of its own in synthesis.

The RTL has not changed since (commit f303e1a). Runs r18 and r20 still missed setup at SS by 15.8 and
17.2 ps on their routed databases; the ECO stage's threshold-voltage swaps met setup and hold on both
(runs r19 and r21, run record *Threshold-voltage ECO on the routed database*), with no change to the
netlist's function.

Runs r22 and r23 (run record *Scan-port budgets, a build that repeats, and closure margins*) kept this
RTL and changed only the flow and the constraints. Run r22 met setup, hold and slew with margin, and
failed only the port-register skew of scan-chain ends behind clock gates, which the scan ports'
functional budgets made port registers. Run r23, whose chains end on ungated flops, ends SIGNOFF PASS.

Release 1.3 (run r24, run record *Spare cells in the base*) keeps this RTL and adds the spare-cell
groups of `Spare cells`_ in the flow. Run r24 ends SIGNOFF PASS.

Release 1.4 adds STATUS.IDLE as a metal-only change, so the RTL above stays frozen and the change's RTL
is kept as a patch (see `Drain status`_). Sign-off run 23e (run record *STATUS.IDLE as a metal-only
change: held wires, then routing in the database*) ends SIGNOFF PASS on the changed layout of release
1.3, with 16 spare gates connected and no cell added or moved.

Release 2.0 folds STATUS.IDLE into the RTL, as release 1.4's patch made it, and recovers power on the
same outline: each SRAM clock is gated by its chip enable (`Scan and clock gating`_), and flip-flops,
clock gates and spares are RVT except where a path needs LVT (`Threshold voltages`_). Each changed unit is
proved equivalent to its release 1.4 version. Release 1.4's testbench is the locked one. Sign-off run r30
(run record *Release 2.0: hold at FF and the build in one command, runs r29 and r30*), a build from an
empty folder in one ``make signoff``, ends SIGNOFF PASS.

Release 2.1 mends two faults at the link-layer output: a credit that finds the outstanding count at the
pins at zero is ignored also in the cycle of a beat and the cycle before it, and a descriptor whose
partner's row is being written no longer leaves the reader's two-entry register empty for a cycle
(*idetx interface*, sections Link layer and Requests that meet). Sign-off run r33 (run record *Release
2.1 from an empty build in one command, runs r33 and r33t*), a build from an empty folder in one ``make
signoff``, ends SIGNOFF PASS.
