OIT fragment-list compressor: interface
#######################################

The unit is seen at the ports of ``oitc_top``. The hardened slice ``oitc_slice`` is placed four times
inside it, and its ports are given here as well so that the slice can be verified on its own. Every port
is sampled or driven at the rising edge of its clock, every reset is synchronous and active low, and
every transfer on a valid/ready pair happens at an edge where both are 1. The design behind the ports is
described in OIT fragment-list compressor: specification.

Top ports
*********

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 8 46

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1111 ps
   * - ``l2_clk``
     - in
     - 1
     -
     - west
     - L2 fabric clock, 909 ps, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset
   * - ``l2_rst_n``
     - in
     - 1
     - ``l2_clk``
     - west
     - L2 reset
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - chain inputs, captured by ``clk`` flops
   * - ``scan_out``
     - out
     - 8
     - ``l2_clk``
     - west
     - chain outputs, launched by ``l2_clk`` flops
   * - ``frag<i>_valid``
     - in
     - 1
     - ``clk``
     - north
     - link ``i`` (0 to 3) offers a beat
   * - ``frag<i>_ready``
     - out
     - 1
     - ``clk``
     - north
     - link ``i`` takes a beat, driven from a register
   * - ``frag<i>_data``
     - in
     - 277
     - ``clk``
     - north
     - quad or configuration beat
   * - ``l2_<c>_valid``
     - out
     - 1
     - ``l2_clk``
     - south
     - channel ``c`` (0 or 1) offers a word
   * - ``l2_<c>_ready``
     - in
     - 1
     - ``l2_clk``
     - south
     - the L2 fabric takes the word
   * - ``l2_<c>_data``
     - out
     - 64
     - ``l2_clk``
     - south
     - block or marker word
   * - ``l2_<c>_last``
     - out
     - 1
     - ``l2_clk``
     - south
     - final word of a block or marker, 0 while ``l2_<c>_valid`` is 0

Channel 0 carries the blocks of slices 0 and 1, channel 1 those of slices 2 and 3. On the north edge
link 0 is westmost. Every output is driven from a register.

Slice ports
***********

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 60

   * - port
     - dir
     - width
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - slice reset, from a top register
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - north
     - chain inputs (unused in the RTL, stitched in the layout)
   * - ``scan_out``
     - out
     - 8
     - north
     - chain outputs (0 in the RTL, stitched in the layout)
   * - ``in_valid``
     - in
     - 1
     - north
     - a slice beat is present, never refused
   * - ``in_data``
     - in
     - 278
     - north
     - slice beat
   * - ``drain_req``
     - out
     - 1
     - north
     - one-cycle pulse asking for one ``DRAIN`` beat
   * - ``drain_valid``
     - out
     - 1
     - south
     - a block word is present
   * - ``drain_data``
     - out
     - 64
     - south
     - block word
   * - ``drain_last``
     - out
     - 1
     - south
     - final word of a block
   * - ``drain_credit``
     - in
     - 1
     - south
     - returns one word credit
   * - ``free_valid``
     - out
     - 1
     - south
     - one-cycle pulse, a slot has been fully drained
   * - ``free_slot``
     - out
     - 2
     - south
     - the slot that ``free_valid`` reports

All slice ports are on ``clk``. Every slice port is driven from, or captured in, a register beside its
pin.

Fragment links
**************

Handshake
=========

A link beat is transferred at every ``clk`` edge where ``frag<i>_valid`` and ``frag<i>_ready`` are both 1.
``frag<i>_ready`` comes from a register and does not depend on ``frag<i>_valid`` in the same cycle. The
unit puts no rule on ``frag<i>_valid`` between transfers and reads ``frag<i>_data`` only at a transfer.
The beats of one link are handled in the order of the link.

``frag<i>_ready`` is 0 while the link's input buffer is full, while the logic behind it is in reset, and
while the header bitmap is being cleared (after a core reset and during ``CLEAR``). The input buffer
holds two beats, so a link whose head waits takes one more beat and then holds ``frag<i>_ready`` at 0.

Quad beat
=========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 276
     - kind, 0 for a quad
   * - 275:268
     - tile x (bits 1:0 are fixed by the interleave and not read)
   * - 267:260
     - tile y (bit 0 is fixed by the interleave and not read)
   * - 259:256
     - quad in the tile, ``{qy[1:0], qx[1:0]}``
   * - 255:0
     - four nodes, node ``p`` at ``[64p+63:64p]`` for pixel ``p = {py, px}`` of the quad

A tile is 8x8 pixels, 4x4 quads. Node ``p`` is handled by lane ``p`` of the tile's slice.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - node bits
     - field
   * - 63:40
     - depth, 24 bits
   * - 39:32
     - red, premultiplied
   * - 31:24
     - green, premultiplied
   * - 23:16
     - blue, premultiplied
   * - 15:8
     - alpha
   * - 7:0
     - coverage (a node with coverage 0 is not inserted)

Configuration beat
==================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 276
     - kind, 1 for configuration
   * - 9:8
     - opcode: 0 ``MODE``, 1 ``FLUSH``, 2 ``CLEAR``, 3 ``NOP``
   * - 7:0
     - mode byte (``MODE`` only)

The other bits are not read. In the mode byte, bit 0 is the depth direction (0: the smaller depth is
nearer, 1: the larger depth is nearer). Bit 1 is reserved in the base revision, which ignores it, and is
the decal bit in the decal revision: while it is set, a new fragment whose depth equals that of a node
already in the pixel's list is sorted ahead of that node, where the base sorts it behind. A ``MODE`` beat
that changes only bit 1 drains nothing. Bits 7:2 are reserved and should be 0.

A configuration beat must be sent on all four links at the same point of each link's stream. The unit
waits until the head of every link is a configuration beat, acts once on link 0's opcode and mode byte,
and consumes the beat on all four links. The actions are given in OIT fragment-list compressor:
specification, section Configuration beats.

Drain channels
**************

Handshake
=========

A word is transferred at every ``l2_clk`` edge where ``l2_<c>_valid`` and ``l2_<c>_ready`` are both 1.
Once ``l2_<c>_valid`` is 1, it stays 1 with ``l2_<c>_data`` and ``l2_<c>_last`` unchanged until the word
is transferred. The only exception is an L2 reset, which drops ``l2_<c>_valid`` at the edge after the
first edge that samples ``l2_rst_n`` low. ``l2_<c>_valid`` can be 0 between two words of one block,
because a committed block is published to the ``l2_clk`` side one word a ``clk`` cycle.

Blocks and markers
==================

A channel carries blocks and markers one after the other, never interleaved, and every block or marker
that appears is complete. A block is a header word followed by its body words, 1 to 17 words in all at
three node slots and 1 to 21 at four, and ``l2_<c>_last`` is 1 on its final word. A marker is a single
word with ``l2_<c>_last`` 1, bit 63 set, bit 0 the clear flag and every other bit 0. The header fields, the body packing and the block length
rule are given in OIT fragment-list compressor: specification, section Drain unit and block format.

Slice beat
**********

The top sends at most one beat a cycle to each slice on ``in_valid`` and ``in_data``, and the slice never
refuses a beat.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - bits
     - ``QUAD``
     - ``CLOSE``
     - ``MODE``
     - ``DRAIN``
     - note
   * - 277:276
     - 0
     - 1
     - 2
     - 3
     - type
   * - 275:274
     - slot
     - slot
     - 0
     -
     -
   * - 273
     - open
     - replace
     - 0
     -
     - ``CLOSE``: 1 replace, 0 merge
   * - 272:260
     - tile index
     - tile index
     - 0
     -
     - read from a ``QUAD`` with the open flag only, and not from ``CLOSE``
   * - 259:256
     - quad
     -
     - 0
     -
     -
   * - 255:0
     - four nodes
     -
     - mode byte in 7:0
     -
     - ``MODE``: node 0's coverage field

A blank field is not read by the slice. A ``DRAIN`` beat carries nothing, because the slice supplies the
slot and quad that it wants to read.

Slice drain interface
*********************

Drain requests
==============

``drain_req`` is a one-cycle pulse that asks for exactly one ``DRAIN`` beat. The top answers every pulse
with exactly one ``DRAIN`` beat. ``DRAIN`` beats have priority over ``CLOSE`` and ``QUAD`` beats and yield
only to a ``MODE`` beat, so the answer follows the pulse after a few cycles. The slice does not depend on
the delay. A slice has at most one request outstanding. It pulses again only after the ``DRAIN`` beat
for its previous pulse has been captured in its input register.

Credits
=======

The slice starts with 8 credits after reset. It drives ``drain_valid`` only while it holds a credit, and
each word spends one. Each ``drain_credit`` pulse (at most one a cycle) returns one credit. The top
never returns more credits than words it has received. The words of a block come in order with
``drain_last`` on the final word, and ``drain_valid`` can be 0 between words of a block while the slice
has no credit. A slice's blocks follow its close order, and within a slot the quad order 0 to 15.

Slot freed
==========

``free_valid`` with ``free_slot`` is a one-cycle pulse that reports a slot fully drained. It comes in the
same cycle as the last word of the slot's 16th block, or later, and never earlier. Only a slot that was
closed is reported, and each close is reported once.

Resets at the ports
*******************

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - reset
     - minimum
     - during the reset
     - after the reset
   * - ``rst_n``
     - 32 ``clk``
     - ``frag<i>_ready`` is 0 from the second edge that samples ``rst_n`` low. Beats transferred at the
       first two such edges are discarded with the rest of the work in flight.
     - ``frag<i>_ready`` stays 0 through the 256-cycle header clear and rises at most 264 cycles after
       the first edge that samples ``rst_n`` high. A beat offered in the first cycle is taken when
       ``frag<i>_ready`` rises. The mode byte is 0 (direction 0). The drain channels are not affected.
   * - ``l2_rst_n``
     - 32 ``l2_clk``
     - ``l2_<c>_valid`` is 0 from the second edge that samples ``l2_rst_n`` low.
     - ``l2_<c>_valid`` stays 0 until the reset handshake has finished, at most 12 ``l2_clk`` cycles
       after the first edge that samples ``l2_rst_n`` high, and then rises only for a word of a block
       committed after the FIFOs were cleared. ``l2_<c>_ready`` can be 1 from the first cycle. The
       fragment links are not affected.
   * - both
     - as each
     - as each
     - as each, with every tile fast-cleared

A reset shorter than its minimum is outside this interface. A slice's reset comes from the top. While
it is in reset the slice drives ``drain_req``, ``drain_valid`` and ``free_valid`` at 0, and after it the
slice holds 8 credits, has no slot to drain and takes a beat presented at the second edge after the one
that samples its ``rst_n`` high. The top sends no beat to a slice during the header clear.

Where requests meet
*******************

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - fragments to one pixel 1, 2, 3 or 4 cycles apart at the slice input
     - The result equals inserting them one at a time in the order of the slice input. There is no
       stall.
   * - beats of several links for one slice in one cycle
     - One beat a cycle is sent, with a round-robin grant among the links. The order between links is
       free, and the order within a link is kept.
   * - fragments to one pixel from different links
     - Their order is free. The lists are the same for every order when the depths differ and the list
       does not overflow. With equal depths or an overflow the result follows the order of the slice
       input, which is the order a checker must use.
   * - quads of one tile that is not resident, on several links
     - The tile is opened once, by the first quad granted, and the others are sent to the same slot
       without the open flag.
   * - two tiles in one header word opened close together
     - The read-modify-writes are serialised, each tile's flag comes from its own bit, and neither
       tile's quads wait on the other's.
   * - ``CLOSE`` against quads of the same tile
     - ``CLOSE`` follows every quad already sent to the slot. A later quad of the tile waits until the
       slot is reported free, then opens the tile again with the merge flag, and those blocks follow the
       blocks of the first pass.
   * - ``CLOSE`` or ``DRAIN`` against quads of other tiles
     - They take the slice input cycle first (``DRAIN``, then ``CLOSE``, then ``QUAD``). A ``DRAIN`` reads
       only a closed slot, which no quad writes, and changes no list.
   * - ``MODE`` against fragments in flight
     - Fragments sent before the barrier are inserted under the old mode and those after it under the
       new one. A direction change drains every tile before the ``MODE`` beat is sent, and no marker is
       written for it.
   * - ``FLUSH`` or ``CLEAR`` against fragments in flight
     - In each channel the marker follows every block of every fragment sent before the barrier and
       precedes every block of a fragment sent after it. After ``CLEAR`` every tile's next pass has the
       replace flag.
   * - two slices on one drain channel
     - Whole blocks, round-robin. The order between the slices is free. Within a slice it is close order,
       then quad order.
   * - markers of the two channels
     - The order between channels is free.
   * - a full FIFO against incoming words
     - The credit receiver holds the words and withholds their credits, and the slice stops.
   * - an L2 reset against a block being written
     - The rest of the block is dropped as it arrives, and its credits are returned.
   * - a core reset against blocks in a FIFO
     - Words of an uncommitted block are rolled back. Committed blocks are kept and drained.
