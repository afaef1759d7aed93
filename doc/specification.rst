OIT fragment-list compressor: specification
###########################################

The unit builds per-pixel fragment lists for order-independent transparency in the render output
partition of the GPU. It takes up to four shaded 2x2 quads a cycle, inserts the 64-bit node of every
covered pixel into a sorted list of ``NODE_SLOTS`` nodes, blends nodes that fall off a full list into the
pixel's tail node, and drains every closed tile to the L2 fabric as packed blocks. The GPU carries eight
units, one per render output partition.

The unit is one top partition, ``oitc_top``, and four placed copies of one hardened slice,
``oitc_slice`` (``u_slice0`` to ``u_slice3`` from west to east). The top holds the intake, the crossbar,
the tile residency state and the drain path to the L2 fabric. Each slice holds four insertion lanes, one
for each pixel of a quad, and a drain unit. ``NODE_SLOTS`` is 3. The design also works at 4
(Requirements, section 2), but the first synthesis at commit fd1c2ff gave 31,559 cells a slice at four
node slots and 28,106 at three, against the planned 28,000. Throughput does not depend on it. The same
RTL is also built at four node slots as a derivative, `oitc4_slice` and `oitc4_top` (`Four-node-slot
derivative`_).

The ports, beat formats and the behaviour seen at the ports are given in OIT fragment-list compressor:
interface. The two single-cycle loops of a lane are described in OIT fragment-list compressor: insertion
and merge loops. Sizes, each with the run that gave it, are collected in `Sizes and margins`_.

RTL freeze
**********

The RTL is frozen at commit 6a3b7ed, the last change to ``rtl/`` and ``macros/``, which both levels' layouts
and sign-off runs were built from. That change came from the four-state reset simulation. An RTL change after it needs a reason from a report, a review or a
failing test, and its commit message names that reason. The decal revision is built as an ECO on the
frozen design (`Decal revision`_).

Design
******

A quad arrives on one of four fragment links with its tile coordinates, its quad position in the tile and
four nodes. A node is a 24-bit depth, a premultiplied RGBA8 colour and an 8-bit coverage. A node with
coverage 0 is not inserted.

The top hashes the tile to one slice and looks it up in the slot table. A tile that is resident in an
open slot of its slice gets that slot. A tile that is not resident takes a free slot, and its first quad
opens the slot. The crossbar then sends the quad to its slice as a slice beat, at most one beat a slice a
cycle. In the slice the four nodes go to the four lanes, and each lane reads the pixel's list, inserts
the node and writes the list back, with the same-pixel hazards covered by forwarding. A node that falls
off a full list is blended into the pixel's tail.

When a slice has no free slot for a new tile, the top closes the least recently used open slot of that
slice. The slice's drain unit reads the closed slot one quad at a time and sends one block for each of
the tile's 16 quads through a credit interface to the top. The top merges the blocks of two slices into
each of two drain channels, and each channel crosses to the L2 clock through a two-clock FIFO that
releases only whole blocks.

Configuration beats on the fragment links set the depth direction (``MODE``), drain every open tile and
mark the point in the output (``FLUSH``), or also forget which tiles were drawn since the last clear
(``CLEAR``).

Clocks and modes
****************

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - clock
     - period
     - logic
   * - ``clk``
     - 1111 ps
     - intake, crossbar, tile residency, all slice logic, write side of both drain FIFOs
   * - ``l2_clk``
     - 909 ps
     - read side of both drain FIFOs and the drain output registers

The two clocks are asynchronous. The only crossings are the two drain FIFOs and the handshake of the L2
reset. Every crossing is a two-stage synchronizer (``oitc_sync``) of a single bit or of a Gray-coded
pointer that moves by at most one step an edge. The path into the first synchronizer stage is bounded by
a maximum delay of one ``l2_clk`` period (909 ps) in both directions. There is no multicycle path and no
false path inside either clock.

The unit has two modes. In ``func`` both clocks run at their periods above. In ``shift`` both clocks
come from the tester at 10 ns and ``scan_en`` is 1. Every flop is a mux-D scan flop. Clock gates are
ASAP7 integrated clock-gate cells behind ``oitc_clock_gate``, whose test enable is tied to ``scan_en``.
No port is on a divided clock.

Fragment intake
***************

Each link has a two-entry input buffer (the head register and one skid entry) at E0. ``frag<i>_ready``
comes from a register, so a link's sender sees back-pressure one cycle late and the second entry takes
the beat that was already on its way. A link delivers its beats in order. The top reads the head of each link, and a
quad whose tile is not ready to take it (its slot closing, or no slot free) waits at the head and holds
back the rest of that link. The other links go on.

The intake decodes each head beat. A quad (kind 0) goes to the crossbar. A configuration beat (kind 1)
is a barrier, described in `Configuration beats`_.

Tile residency and ordering
***************************

Tile coordinates
================

A tile is 8x8 pixels, that is 4x4 quads. The GPU interleaves tiles over its eight units by tile
``x[1:0]`` and ``y[0]``, so one unit only ever sees tiles with one fixed value of those three bits and
ignores them. The unit's own tile index is 13 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - bits
   * - unit tile index
     - ``{y[7:1], x[7:2]}`` (8,192 tiles)
   * - slice
     - ``{x[3] ^ y[2], x[2] ^ y[1]}``
   * - drain channel
     - slice bit 1 (channel 0 drains slices 0 and 1, channel 1 slices 2 and 3)
   * - header word
     - index ``[12:5]``
   * - header bit
     - index ``[4:0]``

The hash sends any four consecutive tiles of a row, or of a column, of the unit's tiles to four
different slices. A tile always
maps to the same slice and so to the same drain channel.

Slot table
==========

A lane holds 64 lists, which is four tiles of 16 quads, so each slice has four slots. The slot table in
the top holds 16 entries (four a slice) in flops, so all four links can look up their tiles in one cycle.
An entry holds the tile index, the state (free, open or closing), the least recently used order within
the slice, a flag that the header access is done, and the replace flag.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - quad's tile
     - action at the crossbar
   * - in an open slot
     - sent with that slot
   * - not resident, slice has a free slot
     - slot allocated, quad sent with the open flag, header read-modify-write queued
   * - not resident, no free slot, no slot of the slice closing
     - the least recently used open slot whose header access is done is marked closing, and the quad
       waits
   * - not resident, no free slot, a slot of the slice closing
     - waits
   * - in a closing slot
     - waits until the slot is free, then opens the tile again as a new tile

If the header access of every open slot of the slice is still pending, no slot is marked and the quad
waits. The accesses are serialised and always complete, so the wait ends.

A slot marked closing gets no more quads, and its ``CLOSE`` beat is sent in a later cycle in which the
slice input is free, so ``CLOSE`` follows every quad that was sent to the slot. ``CLOSE`` carries the
slot's replace flag and is therefore held until the slot's header access is done. The slot becomes free
when the slice reports it drained (``free_valid``). Every granted quad, hit or open, makes its slot the
most recently used of its slice. The choice of a slot to close sees every earlier grant, including a
grant in the cycle just before, because a miss directly behind a hit of the same slice would otherwise
close the slot that was just used.

Each slice input takes one beat a cycle. Where several beats want one slice in the same cycle, the order
is ``MODE`` (sent to all four slices in one cycle), then ``DRAIN``, then ``CLOSE``, then ``QUAD``. Among
the links with a quad for the same slice the grant is round-robin.

Header bitmap
=============

The tile header SRAM (``fakeram7_256x32``, one access a cycle) holds one bit for each of the unit's 8,192
tiles. A bit is 0 while the tile is fast-cleared and 1 once the tile has been opened since the last
``CLEAR``, because the L2 fabric then holds, or will hold, earlier blocks of it. Every open queues a
read-modify-write of the tile's word, which takes two cycles. The accesses are serialised, so two tiles
of one word cannot lose an update. The bit read gives the tile's blocks their flag (0 gives replace, 1
gives merge), which the slot table keeps until ``CLOSE`` carries it to the slice. No header entry is
shared between tiles, so no quad waits on another tile's header.

After a core reset, and during a ``CLEAR``, the top writes all 256 words to 0, one a cycle (256 cycles),
with every ``frag<i>_ready`` low.

Order of blocks
===============

A slice drains its closed slots in close order, and the 16 blocks of a slot in quad order 0 to 15. A tile
always maps to one slice, so the L2 fabric receives the blocks of each pass over a tile in the order of
the passes. The first pass after a ``CLEAR`` or a core reset has the replace flag, and every later one
has the merge flag. The two slices of a channel are merged a whole block at a time, and their relative
order is free.

Throughput is 16 fragments a cycle while every link's head hits an open slot and the four heads go to
four different slices, including back-to-back fragments to one pixel (Requirements, section 1).

Slice pipeline
**************

The slice has a fixed latency and never stalls. The top is the only point of flow control. Edges are
counted from the top's input register (E0).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - register loaded
     - work in the cycle before it
   * - E0
     - top input buffer (head register and skid entry)
     - pin to register
   * - E1
     - crossbar output register, one a slice
     - tile hash, slot-table lookup, grant, 4:1 beat mux
   * - E2
     - slice input register
     - flight of up to 260 um in the north band
   * - E3
     - list SRAM read address sampled, stage register
     - decode to the four lanes
   * - E4
     - read-data register (list, count and compare results), tail SRAM read address sampled
     - SRAM read, forwarding of the results 2 and 3 ahead, depth compares against the read data
   * - E5
     - insertion result register and evicted node, tail read-data register with tail valid
     - the insertion loop (bypass mux, depth compares against the result register, insert position,
       192-bit shift), tail forwarding
   * - E6
     - list SRAM write, count flops, list copy register, tail result register
     - overflow merge (the merge loop)
   * - E7
     - tail SRAM write, tail-valid flops, tail copy register
     -

A fragment writes its list at E6 and its tail at E7, one edge inside the limit of E8 (Requirements,
section 6). Neither loop (E4 to E5 and E5 to E6) has a multicycle path or an added cycle (Requirements,
section 7).

Forwarding
==========

The register files return the old data when an address is read at the edge that writes it. A list is read
at E3 and written at E6, and a tail is read at E4 and written at E7, so a beat can miss the writes of the
three beats ahead of it. Forwarding is per lane on a match of the address ``{slot, quad}``. Only ``QUAD``
beats write, and every ``QUAD`` beat writes its list and its tail back even where they did not change, so
a match of the address is all that is compared. A ``MODE`` beat carries slot 0 and quad 0 and its mode
byte in node 0's coverage field, but it is never a forwarding source and never inserts a node.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register or step
     - source, highest priority first
   * - read-data register (E4)
     - result register (beat 2 ahead), list copy register (3 ahead), SRAM data with count flops
   * - insertion (E4 to E5)
     - result register (beat 1 ahead), read-data register
   * - tail read-data register (E5)
     - tail result register (2 ahead), tail copy register (3 ahead), SRAM data with tail-valid flops
   * - overflow merge (E5 to E6)
     - tail result register (1 ahead), tail read-data register

The count and tail-valid bits are flops, read and written at the same edges as their SRAMs and forwarded
with them. A ``QUAD`` beat with the open flag clears the count and tail-valid flops of all 16 quads of
its slot in all four lanes at E3, sets the slot's base depth register to ``0xFFFFFF`` and loads the
slot's tile index. The open quad's own read must give a count of 0 and a tail-valid bit of 0. The count
flops are read in the cycle after E3 and the tail-valid flops in the cycle after E4, so both reads see
the clear. A count sampled at E3 itself would still hold the earlier tile's value and would have to be
forced to 0. A slot is opened only after it has been drained, so no write of its earlier tile is still
in the pipeline.

A ``DRAIN`` read needs no forwarding. No ``QUAD`` to a closed slot is in the pipeline once its ``CLOSE``
has passed E7, so no forwarding source can match it.

The result of any sequence of beats equals applying them one at a time in the order the slice received
them. A beat to the same pixel 1, 2 or 3 beats behind another takes one of the forwarding sources, and 4
behind is the first case that reads the written SRAM.

Mode register
=============

The slice's mode register takes the mode byte when a ``MODE`` beat reaches the insertion stage. The mode
byte travels there in node 0's coverage field through the same pipeline registers as a quad's nodes, so
every fragment is inserted under the mode that was in force when it was sent. The base revision reads
only bit 0 (the direction), so its netlist keeps only that flop of the register.

Insertion and overflow merge
****************************

Each lane handles the node of its pixel in every ``QUAD`` beat whose node has coverage other than 0. A
list has a count ``c`` from 0 to ``S`` (``S`` is ``NODE_SLOTS``) and nodes ``n[0]`` to ``n[S-1]``,
nearest first. For a new node ``N`` the rule below decides whether an old node ``o`` stays ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - revision
     - direction 0 (smaller depth nearer)
     - direction 1 (larger depth nearer)
   * - base, or decal bit 0
     - ``o.depth <= N.depth``
     - ``o.depth >= N.depth``
   * - decal revision, decal bit 1
     - ``o.depth < N.depth``
     - ``o.depth > N.depth``

The insert position ``p`` is the number of ``k < c`` for which ``n[k]`` stays ahead.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - result
   * - ``c < S``
     - ``N`` inserted at ``p``, ``n[p..c-1]`` shifted down one, ``c`` incremented, nothing evicted
   * - ``c = S``, ``p = S``
     - list unchanged, ``N`` evicted
   * - ``c = S``, ``p < S``
     - ``N`` inserted at ``p``, shifted, the old ``n[S-1]`` evicted

An evicted node ``E`` is merged into the pixel's tail ``T``. If the tail is not valid, ``E`` becomes the
tail and the tail becomes valid. Otherwise ``E`` is blended under ``T``. For each channel ``x`` of R, G,
B and A::

   t      = E.x * (255 - T.A)
   mul255 = (t + 128 + ((t + 128) >> 8)) >> 8
   out.x  = min(255, T.x + mul255)

The result's coverage is ``T.coverage | E.coverage``. Its depth is the nearer of ``T`` and ``E`` in the
current direction, and ``T``'s where they are equal. ``mul255`` is ``a * b / 255`` rounded to the nearest
integer, exact for all 8-bit operands.

Base depth
==========

Each slot has a base depth register, updated off the loop. It holds the numerically smallest depth of
every node with coverage other than 0 inserted into the slot since it was opened, and ``0xFFFFFF`` if
there was none. The base is the smallest value in both directions, so every depth in the tile's blocks
is at or above it and an offset is never negative. A tail's depth is always one of the inserted depths,
so the same holds for tails. The block header carries the direction, which tells the reader the order of
each list.

Drain unit and block format
***************************

``CLOSE`` travels down the lane pipeline like a quad, and its slot joins the slice's drain queue when it
passes E7, after every earlier write to the slot has landed. For the slot at the head of the queue the
drain unit takes quads 0 to 15 in turn. For each quad it pulses ``drain_req``, and the ``DRAIN`` beat
that the top sends back reads the lane SRAMs (16, or 20 at four slots) at ``{slot, quad}`` (lists at
E3 and tails at E4, as a quad would), with the counts and tail-valid bits, into a buffer of 1,024 bits
(1,280 at four slots). The drain unit builds one block from the buffer and sends it one word a cycle
while it holds credits. ``free_valid`` reports the slot
after the last word of its 16th block.

Block header
============

A block is one header word and a body. It is sent header first, and ``drain_last`` (at the top,
``l2_<c>_last``) marks its final word.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 63
     - marker, 0 in a block
   * - 62
     - direction in which the lists are sorted (mode bit 0)
   * - 61
     - raw body
   * - 60
     - replace (1) or merge (0)
   * - 59:48
     - list counts, lane ``l`` at ``[48+3l+2:48+3l]``
   * - 47:44
     - tail valid, lane ``l`` at bit ``44+l``
   * - 43:40
     - quad in the tile
   * - 39:37
     - 0
   * - 36:24
     - unit tile index
   * - 23:0
     - base depth of the slot

Body
====

The body lists lane 0's list nodes in list order, ``n[0]`` to ``n[c-1]`` (nearest first), then lane 0's
tail if valid, then lanes 1, 2 and 3 in the same way. Nodes of equal depth keep their list order, which
is the only record of how a tie was sorted, so the reader must composite them in that order. ``n`` is
the number of body nodes, at most 4 x (``NODE_SLOTS`` + 1): 16 at three slots and 20 at four. The body
is raw when some body node has ``depth - base`` above ``0xFFFF``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - form
     - layout
     - body words
   * - packed (raw 0)
     - node ``j`` as 56 bits ``{depth - base [15:0], RGBA [31:0], coverage [7:0]}`` at body bits
       ``[56j+55:56j]``, word ``w`` holding body bits ``[64w+63:64w]`` and the last word padded with 0
     - ``ceil(56n / 64)``, 0 to 14 at three slots and 0 to 18 at four
   * - raw (raw 1)
     - word ``j`` is node ``j`` as received
     - ``n``, 1 to 16 at three slots and 1 to 20 at four

A block is therefore 1 to 15 words packed and 2 to 17 raw, so 1 to 17 words, at three slots, and 1 to 19
packed and 2 to 21 raw, so 1 to 21 words, at four. An empty quad gives a one-word block. The top
regenerates ``last`` from the header (length ``1 + body words``), so the counts, tail-valid bits and raw
flag fix the length.

Marker block
============

A marker is one word with bit 63 set and bit 0 the clear flag. Every other bit is 0. A ``FLUSH`` marker
has the clear flag 0, and a ``CLEAR`` marker has it 1.

Drain path
**********

Each drain channel ``c`` serves slices ``2c`` and ``2c+1``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - function
   * - credit receiver
     - one a slice, 8 words deep. A slice starts with 8 credits, and the receiver returns one credit for
       each word it passes on or drops.
   * - arbiter
     - round-robin between the two receivers a whole block at a time. Once a block has started, words
       are taken only from its receiver until its last word.
   * - FIFO write side (``clk``)
     - writes words into ``fakeregfile_128x64`` and stops while the FIFO is full. The committed pointer
       moves to the end of a block at its last word. A published pointer follows the committed pointer
       one step a ``clk`` cycle and crosses as Gray code.
   * - FIFO read side (``l2_clk``)
     - reads words up to the synchronized published pointer, returns its read pointer as Gray code and
       drives ``l2_<c>_valid``, ``l2_<c>_data`` and ``l2_<c>_last`` from registers

A word's credit comes back five edges after the slice spent it (slice output register, receiver entry,
credit register, slice credit register, credit count), so 8 credits keep a slice sending a word every
cycle while its channel has room. The receiver's entries are written straight from the slice's output
register. Each FIFO holds 128 words, seven blocks of the longest length (17 words), or six of 21 words at
four slots. Its read side runs faster than its write side, so it fills only while the L2 fabric holds
``l2_<c>_ready`` low.

The read side only ever sees words of committed blocks, so the L2 fabric receives whole blocks. The
published pointer steps one word a ``clk`` cycle, which is slower than the read side, so
``l2_<c>_valid`` can drop between the words of one block.

Configuration beats
*******************

A configuration beat is sent on all four links at the same point of each link's stream. The intake waits
until the head of every link is a configuration beat, acts once on link 0's opcode and mode byte, and
then consumes the beat on all four links. Quads ahead of the barrier on any link are handled first, and
quads behind it wait until it is consumed.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - opcode
     - action
   * - ``MODE``
     - If the direction bit differs from the current one, the unit first flushes as for ``FLUSH`` but
       writes no marker. It then sends one ``MODE`` beat to all four slices in one cycle.
   * - ``FLUSH``
     - Every open slot is marked closing at once, and each ``CLOSE`` is sent once its slot's header
       access is done. When the condition below holds, one marker with the clear flag 0 is written into
       each channel's FIFO, and the barrier is consumed.
   * - ``CLEAR``
     - As ``FLUSH``, but after the drain the 256 header words are written to 0, and the markers are
       written after the header clear with the clear flag 1.
   * - ``NOP``
     - consumed without action

A direction change flushes first because lists sorted in one direction are not valid in the other. It
writes no marker, and the reader tells the two sides apart by the direction bit of each header. A
``MODE`` beat that keeps the direction (a change of the decal bit, for example) does not flush.

A channel's marker is written only when every slot of its two slices is free, both of its credit
receivers are empty, and no block is half written into its FIFO. Free slots alone are not enough, because
``free_valid`` can reach the top while the slot's last block still waits in its credit receiver (behind a
full FIFO, or while the arbiter serves the other slice). A slice reports a slot free no earlier than the
cycle of the slot's last drain word, and the top sees the word and the report in the same cycle, so the
marker follows every block of every fragment sent before the barrier. Every block of a fragment sent
after it follows the marker. The two channels' markers can be written in the same cycle or apart.

A ``CLEAR`` marker also tells the reader that every tile is empty from that point until a replace block
for it arrives. The fast-clear state of the header bitmap is exported in no other way.

Resets
******

``rst_n`` resets the ``clk`` domain and ``l2_rst_n`` the ``l2_clk`` domain. Both are active low and
synchronous. Each is registered at its west pin and pipelined through the top, and the slices take
their reset from a top register. A port accepts no transfer while
the logic behind it is in reset or while the header bitmap is being cleared.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - ``clk`` domain
     - ``l2_clk`` domain
   * - ``rst_n`` alone
     - Open tiles are abandoned. The slot table, the slices and the credit receivers are cleared, and
       the mode byte returns to 0 (direction 0, decal bit 0). Each FIFO's write pointer rolls back to
       its last committed block, while the committed and published pointers are kept and publishing
       goes on through the reset. The header bitmap is then cleared (256 cycles) with every
       ``frag<i>_ready`` low.
     - Not reset. Committed blocks keep draining at the L2 rate, and the core never waits on
       ``l2_<c>_ready``.
   * - ``l2_rst_n`` alone
     - On the handshake request both FIFO write sides clear every pointer, and a channel in the middle of
       a block drops the rest of it as it arrives, returning its credits. The slices, the slot table and
       the header bitmap are kept. Blocks and markers that come due while the request is seen wait and
       are written after the handshake.
     - Read pointers and output registers are cleared, and ``l2_<c>_valid`` is held low until the
       handshake has completed.
   * - both
     - everything cleared, including the FIFO pointers
     - everything cleared

L2 reset handshake
==================

The read side raises a request when its reset arrives and holds it for the whole reset. The request
crosses to ``clk`` through a synchronizer. While the request is seen, both write sides hold their
pointers at 0, and once both read pointers have also arrived as 0 the write side raises an acknowledge,
which crosses back through a synchronizer. After the reset has ended, the read side drops the request on
the acknowledge, the write side drops the acknowledge, and the read side starts reading when the
acknowledge has gone low. From a settled state a reset shorter than the handshake is still completed,
because the request is held until it is answered. From any other start state it needs the minimum
length below.

The write side answers a request whether or not ``rst_n`` is asserted, so the two resets can overlap in
any way. Clearing a pointer is the only change of a crossing pointer by more than one Gray step, and the
read side ignores the pointer until the acknowledge has come and gone.

Minimum reset length
====================

The minimum length of each reset is 32 cycles of its own clock. The longest chain that a reset must
clear is the round trip of the L2 reset handshake (request out, acknowledge back) from any start state
of its flops, and 32 cycles is more than twice that chain. The derivation rests on the figures in the
table below: the reset pipeline depths of the top and the slice, synchronizers of two stages plus one
edge of capture uncertainty, one edge for each register step of the handshake, and the clock periods of
1111 and 909 ps. A change to any of them reopens the derivation.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - step
     - clock
     - edges
     - ``l2_clk`` cycles
   * - ``l2_rst_n`` pin register and pipeline to the read side
     - ``l2_clk``
     - 3
     - 3
   * - request raised, read pointer cleared
     - ``l2_clk``
     - 1
     - 1
   * - request synchronizer, with capture uncertainty
     - ``clk``
     - 3
     - 3.7
   * - synchronized read pointer decoded (seen as 0)
     - ``clk``
     - 1
     - 1.2
   * - acknowledge raised (pointers held at 0)
     - ``clk``
     - 1
     - 1.2
   * - acknowledge synchronizer, with capture uncertainty
     - ``l2_clk``
     - 3
     - 3
   * - ``l2_rst_n`` low to acknowledge seen
     -
     -
     - 13.1

A stale request or acknowledge left in a synchronizer by the start state is flushed within the same
chain, so an L2 reset of 14 cycles already ends with the acknowledge of its own request. The core reset
reaches the top's logic 3 edges after its pin and the slices' logic within 5. The last drain word that a
slice launches before its reset arrives is captured in the top one edge later, so a core reset of 6
cycles finds every flop of the domain in reset at once and drops every word in flight. Twice the chain
is 26.2 cycles, so the common figure of 32 cycles leaves room for two more pipeline stages on the
handshake's path (31.0 cycles with two more ``clk`` stages, 30.2 with two more ``l2_clk`` stages) but
not for three, and the core reset's 6 cycles leave more, without a change at the ports.

The return of the handshake to idle (request down, acknowledge down) starts when the end of the reset has
passed the read side's pipeline and takes the same steps, so it ends at most 12 ``l2_clk`` cycles after
``l2_rst_n`` rises. ``l2_<c>_valid`` stays low until then.

What the L2 reader must assume
==============================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - reader's view
   * - ``rst_n`` alone
     - Blocks keep arriving whole, but tiles that were open or partly drained are incomplete, and the
       header bitmap has been cleared without a marker. The frame in progress is void. The user must
       send ``CLEAR`` and redraw, and the reader ignores every block and marker until that ``CLEAR``'s
       marker.
   * - ``l2_rst_n`` alone
     - The frame and any marker still pending are void. Header bits already set would mark the next pass
       over a tile as a merge although its replace blocks were lost, so the user must send ``CLEAR`` and
       redraw. The reader ignores every block and marker until a marker with the clear flag. A ``CLEAR``
       sent after ``l2_rst_n`` has gone low delivers its marker.
   * - both
     - The unit starts empty, with every tile fast-cleared.
   * - equal depths
     - Within a block the nodes of one pixel are composited in body order. Between passes over a tile,
       nodes of equal depth are composited earlier pass first.

Decal revision
**************

In the decal revision a fragment whose depth equals an existing node's sorts ahead of it when the decal
bit (mode bit 1) is set (Requirements, section 8). The slice gains one flop, loaded from mode bit 1 with
the direction flop's enable, so it sits on the direction flop's clock leaf and joins its scan chain.
Every depth compare of a lane already computes both strict orders, ``o.depth < N.depth`` and ``o.depth >
N.depth``, and the rule of `Insertion and overflow merge`_ is selected after the compares, in the three
insert-position selects of each lane (12 a slice). The change widens each of these selects from two
orders to four, about two gates each, about 24 gates a slice against the limit of 150. The overflow
merge, the base depth, the block format and the top are unchanged. The mode byte already reaches the
insertion stage in the base revision, so the new flop sees exactly the ``MODE`` beats that the direction
flop sees.

The new flop is part of the mode register, so a core reset clears it with the direction, and the user
must send ``MODE`` again after a core reset to draw decals. A ``MODE`` beat that changes only the decal
bit does not flush (`Configuration beats`_), because the rule applies to each insertion under the
mode in force when its fragment was sent, and a list may hold nodes sorted under both values.

The rule orders a new node against the nodes of the sorted list. Two cases lie outside it, and both
revisions behave the same in them:

* A node that was evicted into the tail is no longer a list node. A new node of equal depth that is
  evicted in turn is blended under the tail, as every evicted node is (Requirements, section 1), so a
  decal at the depth of the tail does not go ahead of it, and decals stacked at one depth beyond
  ``NODE_SLOTS`` keep the newest ``NODE_SLOTS`` in order in the list and blend the older ones under the
  tail oldest first. Placing the evicted node over the tail would widen the blend's operand selects in
  the merge loop by about 280 gates a slice, beyond the limit of the revision.
* Nodes of two passes over one tile are ordered by the L2 reader, earlier pass first where depths are
  equal. The blocks carry no decal bit, so a decal that reopens a tile drained after its surface sorts
  behind the surface's node of equal depth.

Both cases await the driver team's decision with the revision itself (Requirements, section 8).

The new flop joins the direction flop's scan chain, so that chain is one flop longer than in the base
and the slice's chains may lie two flops apart, well within the 5% of Requirements, section 3.

The decal revision is built as the levels ``oitc_slice_eco`` and ``oitc_top_eco``. The top's netlist,
layout and pins are the base's, and ``oitc_top_eco`` differs from ``oitc_top`` only in the slice's views,
GDS and RTL that it reads.

Floorplan
*********

The unit is a strip between the shader export on the north side and the L2 fabric on the south side
(Requirements, section 4). The slices sit in one row, and the top's own logic sits in a centre column
and two bands. Positions are from the south-west corner of the die, as placed in Top placement, run 1.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - item
     - place (um)
     - contents
   * - ``u_slice0``
     - x 1.728, y 14.04
     - R0
   * - ``u_slice1``
     - x 148.608, y 14.04
     - R0
   * - centre column
     - x 287.4 to 368.1
     - intake, crossbar, slot table and header SRAM (east side, north end), drain arbiters and both FIFOs
       (channel 0 mirrored on the west side, channel 1 on the east side, south end)
   * - ``u_slice2``
     - x 368.064, y 14.04
     - R0
   * - ``u_slice3``
     - x 514.944, y 14.04
     - R0
   * - channels
     - x 140.5 to 148.6, 506.8 to 514.9
     - no rows and a placement blockage
   * - north band
     - y 133.9 to 164.2
     - slice beat buses east and west of the centre, ``clk`` trunk
   * - south band
     - y 0 to 14.04
     - drain buses back to the centre, ``l2_clk`` trunk

The channels have no rows because a cell placed there reaches the column only across a slice, where the
top has no horizontal layer. The crossbar sits at the centre, so the longest flight, from the centre to
``u_slice0`` or ``u_slice3``, is about 260 um, and no link wire runs in the north band.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - top north
     - all four fragment links over the centre column, link 0 westmost, on alternate M5 and M7 tracks
   * - top south
     - both drain channels, centred
   * - top west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` beside the north band, ``l2_clk`` and
       ``l2_rst_n`` beside the south band
   * - slice north
     - ``clk`` at the middle of the edge, ``rst_n``, ``scan_*``, ``in_*``, ``drain_req``, on M5
   * - slice south
     - ``drain_*`` except ``drain_req``, ``free_*``, on M5

Slice
=====

The 16 register files of a slice form a grid of four columns by four rows. Row ``l`` is lane ``l``.
Column ``k`` holds node slot ``k`` for ``k`` from 0 to 2, and column 3 holds the tails. A
``fakeregfile_64x64`` has its pins on its west edge on M4 and blocks M1 to M4 over its whole area. The
columns are placed as follows, west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - column
     - orientation
     - logic strip
   * - 0 (slot 0)
     - MY
     - pins east, facing column 1 across a shared strip of 37.9 um
   * - 1 (slot 1)
     - R0
     - pins west, on the same strip
   * - 2 (slot 2)
     - R0
     - pins west, on a strip of its own (37.9 um)
   * - 3 (tails)
     - R0
     - pins west, on a strip of its own (28.4 um), against the east edge

The strip widths are from Slice placement, run 1. The four rows are 28.0 um tall with channels of
1.35 um between them and at the top and bottom edges, 118.8 um in all. The channels carry wires only.
Wires that cross a register-file column run on M6, because the register files block M1 to M4 and M5
runs vertically, so each lane's logic stays in the strips beside its own macros. Every slice port is
driven from, or captured in, a register beside its pin.

Clock tree
==========

``clk`` enters at the west edge and runs on a trunk in the north band to a root over the middle of the
centre column. From there it branches west and east to the four slice clock pins with equal arrival
(114 and 106 um to the inner slices, 261 and 252 um to the outer ones) and to the centre's registers,
balanced against the slice's own insertion delay. The register-file clock pins hang on the register
tree. ``l2_clk`` runs on a trunk in the south band to the south end of the centre column, about 325 um
from its pin.

In the slice, ``clk`` enters at the middle of the north edge and feeds a root buffer, from which the
tree builder reaches the registers and the clock gates. The 16 register files are clocked apart from
that tree. Each has a buffer of its own beside its clock pins, and the 16 buffers hang from a head
beside the root buffer, so the register files are clocked ahead of every register (see `Hold`_).

Power
=====

Signals route on M1 to M6 in a slice and up to M7 in the top (Requirements, section 4). M8 and M9 carry
the top's power mesh, fed at points on the M9 straps every 50 um in both directions, with the VDD and
VSS points in a checkerboard that continues across the die's edges. Each slice brings its supply up to
straps on M6, its top layer, and the top joins them through M7 from its M8 straps. The static IR drop
limit of 3% a rail is shared out, 1.5% inside a slice from its pins and 1.5% in the top grid from its
feed points, because the two drops add. The slice needs M5 straps every 2.7 um to stay within its share
(Slice placement, run 1).

The top's mesh has VDD and VSS straps of 1.8 um on M8 and M9 in pairs every 10 um. Its M7 straps
(0.544 um, pairs every 10.8 um) cross the slices' M6 straps and join them. Each FIFO register file draws
its current through 45 short M4 rails, so it gets M6 and M7 straps of its own every 2.16 and 2.88 um,
joined to M8. The slice's LEF view gives its M6 supply straps in pieces, one for each M5 strap of the
slice that feeds them, because the drop analysis draws each pin shape's share of a block's current at
the middle of the shape. With whole straps, each slice's 126 mA came in at the middle of its M6 straps,
and the top's drop read 4.77%. Top sign-off, run 2, gives the figures.

The requirements assume 2 mW for each macro at full load. The analysis counts each SRAM at its Liberty
power at the workload's activity and adds the difference where that is lower (``macro_mw`` in the
sign-off configuration). The macro models give clock-pin energy only (1.345 pJ an edge, at 0.7 V and
25 C), so a register file whose two clocks run every cycle at 900 MHz comes to about 4.8 mW, and one with
gated clocks can fall below 2 mW. In Slice sign-off, run 1, and Top sign-off, run 1, every SRAM comes above 2 mW (slice register files
4.98 mW, FIFO register files 5.53 mW, header SRAM 2.55 mW), so no difference is added. The models are
typical-only, so every SRAM figure is an estimate.

Scan
****

The top has 8 scan chains. Chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of each slice from
``u_slice0`` to ``u_slice3`` (on the slice's own ``scan_in[i]`` and ``scan_out[i]``), then through the
top's ``clk`` flops of its segment, then through a lockup latch into the top's ``l2_clk`` flops of the
segment, to ``scan_out[i]``. The slices come first, so that their scan pins stay joined as the RTL
joins them. The chains are balanced to within 5% (Requirements, section 3). Because the
slices are identical, balancing the slice's chains to within one flop and the top's segments to within
one flop meets it. The placed slice has chains of 861 and 862 flops (Slice placement, run 1). No chain
ends on the first stage of a synchronizer. In the RTL the slice's ``scan_out`` is tied to 0 and
``scan_in`` is unused, and the chains are stitched in the layout.

The slice's chains are stitched by location after a first placement and stitched again once the clock
tree is built. The second stitching cuts the registers into chains in the order of the tree, keeping each
chain's length, and visits them leaf by leaf from the latest clock to the earliest, nearest leaf first.
A hop between leaves may lose at most 5 ps of hold against a hop within one leaf, reckoned from the rise
in arrival and 10.5% of the capture leaf's latency below the point that the two leaves share, which is
the spread of the 5% derates. A leaf beyond that counts 5 um further for each ps.

Protocol models
***************

The residency protocol and the lane pipeline are model-checked for ownership, data, order and deadlock.
The residency model has one slice with two slots, three tiles (two of them in one header word), two
links and ``FLUSH`` and ``CLEAR`` barriers, and treats a message that a state does not expect as an
error. The lane model follows one lane cycle by cycle with its forwarding, ``CLOSE`` and ``DRAIN``, at
two node slots. Each model also runs the known-bad designs of OIT fragment-list compressor: design
review, which it must reject. Sizes, omissions and counterexamples are given in Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result at commit 3d2511b (Protocol models, section Results)
   * - residency
     - no error, every cover hit, liveness holds (1,634,191 states)
   * - residency, overlapping header updates
     - fails: a later block of a tile carries replace
   * - residency, ``CLOSE`` ahead of the header read
     - fails: the first block after the clear carries merge
   * - residency, tagged header
     - fails: deadlock
   * - residency, marker on free slots alone
     - fails: marker ahead of a block
   * - lane
     - no error, every cover hit (6,941,366 states)
   * - lane, tail read at E3
     - fails: a fragment's tail misses an earlier write
   * - lane, no list copy register
     - fails: a fragment's list misses an earlier write
   * - lane, ``DRAIN`` allowed at E2
     - fails: the drain read misses a list write

The models gave these rules, which are stated in their sections above.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - rule
     - section
   * - With the header access of every open slot pending, a miss marks no slot and waits.
     - `Slot table`_
   * - ``FLUSH`` marks every open slot closing at once, and a ``CLOSE`` waits for its slot's header
       access.
     - `Slot table`_, `Configuration beats`_
   * - A marker waits for both credit receivers of its channel to be empty, not only for free slots.
     - `Configuration beats`_
   * - An open quad reads a count of 0 and a tail-valid bit of 0 at its own address.
     - `Forwarding`_
   * - A ``DRAIN`` read takes no forwarding.
     - `Forwarding`_

The tagged header of the design review (finding R2) also deadlocks without any barrier. Link 0 sends a
quad of tile A and then one of tile B in the same header entry, and link 1 sends B. B waits for A's
entry, A is never closed, and the unit stops. With the bitmap, B opens a free slot at once.

Sizes and margins
*****************

Sizes
=====

The planned figures rest on the counts of the architecture plan, at four node slots, and on the macro
and cell dimensions of the kit. Each other figure names the run that gave it. The two syntheses are of
the RTL at commit c46f7e3 with the synthesis script of commit ecda8c2, at the slow corner with a 10%
late cell derate. The placement runs used earlier netlists, so their cell counts differ slightly
(27,279 cells for the slice, 19,483 for the top).

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 28

   * - item
     - planned
     - from a run
     - run
   * - slice cells
     - 28,000
     - 27,723
     - slice synthesis
   * - slice flops
     - 6,500
     - 6,895
     - slice synthesis
   * - slice area, cells and macros
     - 8,912 um2 (20 register files)
     - 7,793.9 um2 (macros 3,669.2)
     - slice synthesis
   * - slice die
     - 146 x 118.8 um core
     - 138.78 x 119.88 um, core 137.7 x 118.8 um (440 rows)
     - Slice placement, run 1
   * - slice utilisation
     - 52.0% with taps
     - 52.7%
     - Slice placement, run 1
   * - slice scan chains
     - 813 flops
     - 861 and 862 flops
     - Slice placement, run 1
   * - slice static drop
     - 1.5% limit
     - VDD 0.52%, VSS 0.50%
     - Slice sign-off, run 1
   * - top cells
     - 14,000 (corrected below)
     - 19,507
     - top synthesis at commit 6a3b7ed
   * - top flops
     - 6,300
     - 6,671
     - top synthesis
   * - top area, cells and macros
     - 3,699 um2
     - 4,054.6 um2 (macros 894.4)
     - top synthesis
   * - strip
     - 680 x 162.8 um, 4.2:1
     - 656.0 x 165.2 um die, 4.0:1
     - Top routing, run 3
   * - channels, centre column
     - 8 um, 80 um
     - 7.6 um, 80.1 um
     - Top routing, run 3
   * - north band use
     - 55% of M4 and M6
     - 36% to 47% of M4 and M6 at the column's edges
     - Top placement, run 1
   * - top static drop
     - 1.5% limit
     - VDD 0.80%, VSS 0.73%
     - Top sign-off, run 6
   * - unit
     - 126,000 cells, 83 macros
     - 130,287 cells, 67 macros
     - Top sign-off, run 6 (the cells of all levels)
   * - scan chain length
     - 4,040 flops
     - 4,281 and 4,282 flops
     - Top routing, run 3

The drop figures are sign-off's, and every SRAM figure rests on typical-only models.

The unit holds more cells and fewer macros than planned. The top's own logic is 5,500 cells over the
plan (`Top size`_), and the slices at three node slots are 293 cells each under the planned 28,000, which
was counted at four. Each slice has 16 register files instead of 20, because a lane holds one register file
for each node slot and one for its tails, four at three slots and not five, so the unit has 4 x 16 + 3 = 67 macros against 83.

Outline
=======

The outline of each level joined its limits at RTL freeze as a goal on the die area. The slice's placed
cells, taps and register files take 8,645 um2 (the utilisation check on the placed slice of commit
6a3b7ed). At the 52% utilisation of Requirements, section 3, they ask for a core of 16,625 um2, 139.9 um
wide over the 118.8 um of the register-file grid, and the core margin of 0.54 um on each side brings the
die to about 16,900 um2, the goal's upper bound. The lower bound of 16,250 um2 is the die on which the
same cells fill 54% of the core, the upper edge of the window that the utilisation check holds. The slice
as built is 139.32 x 119.88 um, 16,701.7 um2.

The top's outline follows from the slices. Four slices at the 52% outline (about 140.9 x 119.9 um), two
channels at the 12 um bar, the 80 um centre column and the die's edge margins give about 671 um, and the
slice's height with the north band (30.3 um) and the south band (14.04 um) gives 165.2 um, so the top's
goal is at most 111,000 um2. It leaves room for the widest slice that the slice's goal admits and for
channels up to the bar. The top as built is 655.99 x 165.24 um, 108,396 um2, with channels of 7.56 um.

Top size
========

The top's planned 14,000 cells were low, and the plan's figure is corrected here to the synthesized
19,524 (19,507 since the RTL change of commit 6a3b7ed). The design was not changed to meet either
figure. The flops came out close to the plan (6,671
against 6,300), and the difference is in the other cells, 12,853 against 7,700. The cell report of the
top synthesis counts 4,981 inverters and 5,385 AND-OR and OR-AND cells. The plan left out the following:

* Synthesis keeps every register in its RTL polarity, and the only flop with a scan twin has an
  inverting output alone, so most flops bring an inverter.
* The selects of the wide registers, which the plan counted as few cells: the skid buffers (2 x 277 bits
  for each of 4 links), the 8-word credit receivers (4 of them) with their head selects, and the
  crossbar output registers (4 x 278 bits) behind their 4:1 beat muxes.

Area and utilisation
====================

The register-file grid sets the slice's height, four macros of 28.0 um with channels of 1.35 um between
and around them, so the slice is 440 rows (118.8 um) tall. The floorplan takes the width from the
netlist's cell area (flops at their scan twin), the register files and the tap cells at 52% over those
rows (Requirements, section 3). With 27,279 cells this gave a core 137.7 um wide at 52.7% after
placement, narrower than the planned 146 um because three node slots need 16 register files instead of
20 (Slice placement, run 1). With four node slots the same rule gave a wider slice whose global route
overflowed over its middle columns until it grew to 480 rows.

The slice's utilisation is the area of its standard cells, tap cells and register files over its core
(138.24 x 118.80 um, 16,422.9 um2), with fillers and decaps left out, as the utilisation check reads it.
The placed slice of release 1.1 is at 52.6% and the final one at 54.1%, where release 1.0's final slice
was at 56.0% (Slice hold, run 1). The sign-off command's figure ``utilisation_pct`` divides the cells and
macros by the bounding box of the placement rows (120.42 x 118.80 um), which leaves out the two outer
register-file columns but counts their area, so it reads higher (64.2% for release 1.0's final slice)
and is not used for the bar.

The top's cells come to 3,382.4 um2 after repair at placement (Top placement, run 1), and its three
SRAMs to 894.4 um2. Both fit the centre column and the bands, which keep room for the repeaters of the
north band flights (cell density held to 25% in the bands during global placement).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - edge
     - pins
     - use
   * - slice north
     - 299
     - ``in_data`` 278, ``in_valid``, ``drain_req``, ``clk``, ``rst_n``, ``scan_en``, 8 + 8 scan. Two M5
       tracks apart they need 29 um of the 137.7 um edge, 21% of its tracks.
   * - slice south
     - 70
     - ``drain_data`` 64, ``drain_valid``, ``drain_last``, ``drain_credit``, ``free_valid``, 2
       ``free_slot``
   * - top north
     - 1,116
     - four links of 277 + 2, on every second M5 track (96 nm) and every second M7 track (128 nm). They
       need 61 um, and as placed they span 69.1 um of the 80.7 um centre column (x 293.2 to 362.4 um),
       because they keep off the power straps' tracks (Top placement, run 1).
   * - top south
     - 134
     - two channels of 64 + 3 on the same tracks, x 323.6 to 332.0 um
   * - top west
     - 21
     - two clocks, two resets, ``scan_en``, 8 + 8 scan

Routing bands
=============

The north band carries the beat buses and slice control of two slices on each side of the centre
column. The planned figure was about 600 wires at the column's west edge, 55% of the band's 1,093 M4
and M6 tracks. The global route of Top placement, run 1 (no overflow on any layer) counts the nets that
cross each band against the tracks of each horizontal layer.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - cut
     - M2
     - M4
     - M6
   * - north band, column's west edge
     - 27.9%
     - 36.1%
     - 37.4%
   * - north band, column's east edge
     - 30.5%
     - 47.1%
     - 41.5%
   * - south band, column's west edge
     -
     - 30.0%
     -
   * - south band, column's east edge
     -
     -
     - 32.7%

M2 takes a share of the beat buses, so M4 and M6 stay below the planned 55%. At the channels the north
band is below 20% on every layer. The channels between slices carry no signals and are 8.1 um, inside
the limit of 12 um (Requirements, section 3).

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - path
     - budget inside
     - derivation
   * - fragment link inputs and ``frag<i>_ready``
     - 628 ps
     - 1111 ps less 450 ps outside (Requirements, section 3) and 33 ps setup uncertainty
   * - drain channel outputs and ``l2_<c>_ready``
     - 466 ps
     - 909 ps less 410 ps outside (Requirements, section 3) and 33 ps setup uncertainty
   * - top side of each slice port
     - 650 ps
     - clock to output and up to 260 um of buffered wire
   * - slice side of each slice port
     - 428 ps
     - 1111 ps less 650 ps and 33 ps, so the slice keeps pin-to-register paths short

The hold uncertainty is 8 ps. Each interface's outside figure applies to its inputs and outputs alike.

Least delays at the slice ports
-------------------------------

The slice's least port delays are the top's. A slice input changes no sooner than 20 ps after the slice's
mean register clock at FF, and the top's receivers need each slice output held until 16 ps after it, so
the slice's constraints set a least input delay of 20 ps and a least output delay of -16 ps, both against
the mean register. The input figure is the earliest arrival at any slice input over the four placements
of release 1.0, +30.0 ps (``drain_credit`` of ``u_slice1``), less a margin of 10 ps. The output figure is
the latest time to which the top needed an output held, +15.8 ps (``drain_data`` of ``u_slice1``), which
is the output's arrival less the hold slack of its path into the receiver. The slice's hold repair keeps
its own 10 ps of margin on top of both. Flat timing checks both figures in all four placements
(Flat timing, run 3).

The top keeps the input figure. Its routed ECO puts a delay cell before each slice input that changes
sooner than 20 ps after the slice's registers' mean clock at FF, with a margin of 25 ps. It takes that
clock as the slice's clock pin plus the registers' mean latency inside the slice, which the slice's
views stage reads at each corner (116.0 ps at FF, over 6,911 registers). The margin covers the
difference between the flow's extraction and sign-off's: against the flow, flat timing put
``u_slice1``'s clock pin 11 ps later and its earliest input 7 ps sooner (Top hold, run 2).

The unit's own ports keep their least delays of 0 ps. They are the neighbours' contract
(OIT fragment-list compressor: integration notes, section Clocks).

Hold
====

Hold is repaired in the layout flow in both modes, at both corners at once, with the kit's delay cells:
``HB1xp67`` to ``HB4xp67`` in the slice and ``HB3xp67`` and ``HB4xp67`` in the top. Buffers are barred
while hold is repaired, because they give the least delay for each cell and each um2. The slice's repair
keeps 10 ps of hold. The top's repair keeps none.

The top's hold cells are handled in three steps:

* On global routes, the top's repair mends only the ends that miss. It had put 1,548 cells on ends that
  met, for two that missed.
* A recovery step then takes out each delay cell of repair whose paths all keep their margin without
  it. The margins are 15 ps at SS and FF, 35 ps at FF on paths from the input ports, and 30 ps at FF
  on paths into the slices' inputs (Top hold, run 2).
* The routed ECO keeps three margins at FF, for the difference between sign-off's extraction and the
  flow's (Top routing, run 3):

  * 35 ps on every path from an input port;
  * 30 ps on every path into a slice's input, besides that input's least delay (`Least delays at the
    slice ports`_);
  * 5 ps at every other end.

The following keep hold cells off paths that are not short:

* The slice's scan chains are stitched again by clock leaf once the tree is built (`Scan`_).
* The register files ask 50 ps of hold on their write pins. Clocked beside the leaves, they came some
  50 ps after the registers that write them. Their head at the root clocks them up to 29 ps ahead of
  the earliest register at FF. The write paths have some 300 ps of setup to spare, and the read paths
  gain. The lead grows at SS with the tree while the read data's delay of the typical view (218 ps)
  does not, so the head is not moved higher.
* The slice's least port delays are the top's earliest arrivals (`Least delays at the slice ports`_).
* The top's recovery step takes out the delay cells that its repair put on paths with hold to spare,
  among them the crossbar's output registers, where the residency's paths are the top's slowest.
* The repairs keep 60 ps of setup in hand on the slice's insertion registers (``result_list``,
  ``result_count`` and ``evicted``) for the decal revision, whose ECO adds a compare select to those
  paths. A delay cell that hold repair puts on such a path can then not take the revision's margin.
  Sign-off, the timing views and the ECO read the constraints alone.

The input registers of the slice (``beat``) hang behind a clock gate whose enable comes from ``in_valid``,
and the tree builder clocks that gate about 20 ps after the mean register so that the enable meets setup.
Their hold cells stay, because a gate clocked earlier missed setup on that enable by 103 ps (Slice hold, run 1).

Four-node-slot derivative
*************************

The derivative is the frozen RTL built with ``NODE_SLOTS`` at 4: the define ``OITC_NODE_SLOTS=4`` in the
design description of each of its levels (``oitc4_slice``, ``oitc4_top``, and the decal revision's
``oitc4_slice_eco`` and ``oitc4_top_eco``), for the RTL and for the testbench. Modules, instances, clocks,
modes, resets and ports keep their names, and no parameter of the hardened slice is overridden. The
testbench reads the cases of ``tests/cases/four_slots``, which the reference model writes at four slots.
``make SLOTS=4`` builds every level of the derivative in folders of its own, and the three-slot levels of
release 1.1 come out of the same sources unchanged (synthesis and final DEF of both levels byte for
byte, before and after the define was added).

Each lane holds five register files, one for each node slot and one for its tails, so a slice holds 20
and the unit 83. The lane's loop compares the new depth with four nodes and shifts a 256-bit list, and
the drain buffer holds 1,280 bits (blocks of up to 21 words).

Derivative sizes
================

.. list-table::
   :header-rows: 1
   :widths: 26 22 28 24

   * - item
     - plan
     - from a run
     - run
   * - slice cells, flops
     - 31,559, about 8,190
     - 31,029 and 7,931
     - four-slot synthesis
   * - slice area, cells and macros
     - --
     - 9,255.6 um2 (register files 4,586.5)
     - four-slot synthesis
   * - slice placed area (cells, taps, register files)
     - about 10,320 um2
     - 10,230.0 um2
     - Four-slot slice, run 4
   * - slice die
     - about 154.3 x 130.7 um
     - 151.254 x 130.680 um, 19,766.9 um2 (480 rows)
     - Four-slot slice, run 4
   * - slice utilisation
     - 52%
     - 52.6% placed, 54.1% final
     - Four-slot slice, run 4
   * - slice scan chains
     - about 1,025
     - 991 and 992
     - Four-slot slice, run 4

The four-slot slice has 1,036 flops more than the three-slot one (6,895), where the plan's estimate
counted about 1,290.

Derivative floorplan
====================

The slice's floorplan is the three-slot scripts' at four slots: five register-file columns by four rows,
row ``l`` holding lane ``l`` and column ``k`` node slot ``k``. Columns 0 and 1 face the first strip,
columns 2 and 3 the second, and the tail column the third, so columns 1 and 2 stand back to back in the
middle. The core is 480 rows high, and its width comes from the four-slot synthesis at 52%. The spare
height is shared out as channels of 3.24 um between the lanes' rows and bands of 3.78 um at the top and
bottom. Each lane's loop reads and writes its register files on both sides of the middle pair, and the
placer puts the loop in the lane's own row across the pair. No region fences the loops or the drain
buffer, because every fence that was tried raised the nets across the middle pair (Four-slot slice,
runs 1 to 4). About 1,400 nets cross the pair on M6 on global routes, 77% of the M6 tracks that the
straps leave free there, and the route has no overflow.

The route reserves are lower than at three slots on M2 (0.05) and M4 (0.1). With the three-slot
reserves, one gcell edge at the foot of the middle pair was one track short.

The top's floorplan is release 1.1's, stretched to the wider slices by the same script: four slices in
a row, channels of 7.722 um, the centre column of 80.298 um with the intake, crossbar, residency and
drain logic and its three SRAMs, the north band of beat buses and the south band of drain buses. The die
is 704.214 x 176.040 um, 4.0:1. The pins keep their edges and their order, and lie 24 um further east
with the column. Each SRAM beside the column is moved by whole sites away from its slice until no M3 or
M5 track crosses its pins, because at fifo0's first place the router's vias on those tracks came within
the spacing of the register file's M4 rail ends (Four-slot top routing, run 1).

Derivative clocking
===================

The clock trees are built as in release 1.1. At four slots the eight clock gates of the port registers
lay up to 35 ps apart, and the earliest set a port skew of 50.7 ps. The derivative's flow holds every
port clock gate, or leaf of ungated port registers, to at most 34 ps of late arrival at SS before the
mean of all the top's registers. A gate whose earliest register comes sooner gets delay cells in front
of its clock pin, on global routes before hold repair and again in the routed ECO, and the floor is
taken from the mean that those cells give. Paths from the ``clk`` ports into the top's own registers
keep 10 ps of hold margin in the routed ECO instead of 35 ps, because their hold read within 2.5 ps of
sign-off's extraction on release 1.1 and within 3.3 ps on the derivative's top. Sign-off's ``clocks``
check reads a ``clk`` port skew of 30.2 ps at SS (Four-slot top sign-off 3), below release 1.0's
37.1 ps, as the project's own measure did on sign-off's SS parasitics (27.6 ps on the flow's; Four-slot
top routing, run 1). The port skew figure of the sign-off runs, 32.0 ps, is that of ``l2_clk``, against
at most 45.5 ps.

Derivative boundary budgets
===========================

The slices are 11.8 um wider, so the top's longest beat flight grows from about 260 um to about 280 um.
The top's share of each slice port path was derived again from release 1.1's routed top at SS (Boundary
budget, run 1): buffered flights take 0.865 ps/um to a slice input and 1.006 ps/um from a slice output,
and release 1.1's 650 ps kept 84.2 ps over its worst buffered path. Keeping that margin over 20 um more
of flight at the steeper slope gives 671 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - path
     - budget inside
     - derivation
   * - top side of each slice port, four slots
     - 671 ps
     - clock to output and up to 280 um of buffered flight, 650 ps and 1.0 ps for each um more
   * - slice side of each slice port, four slots
     - 407 ps
     - 1111 ps less 671 ps and 33 ps

On the derivative's first routed top, the worst buffered input flight was 279.6 um and spent 665.8 ps
of the 671 (``in_data[103]`` of ``u_slice0``, on the flow's extraction). The slice's constraints take
the three figures from ``SLICE_PORT_BUDGETS`` (671, 20 and -16 ps).

The least port delays come from the derivative's own top at FF, by flat timing on sign-off's
parasitics (Four-slot flat timing, run 1). The earliest arrival at any slice input over the four
placements is +30.0 ps after the slice's mean register clock (``in_data[218]`` of ``u_slice2``), and the
least input delay of 20 ps keeps 10 ps of margin below it, as release 1.1's rule does. The latest time
to which the top needs a slice output held is -17.5 ps (``drain_data[5]`` of ``u_slice1``), which the
least output delay of -16 ps covers. The top's routed ECO holds every slice input to the least input
delay with a margin of 25 ps, as in release 1.1.

