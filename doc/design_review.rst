OIT fragment-list compressor: design review
###########################################

The architecture plan was reviewed against the requirements before design work started, by working
concrete cases through it and recomputing its budgets. Rows R1 to R13 are the faults found then, and the
fixes are part of the architecture plan and of OIT fragment-list compressor: specification. A second
review of the architecture plan found the four faults S1 to S4, whose fixes first appear in the
specification. Rows M1 to M4 are faults found later by the protocol models and the testbench. Rows D1 to
D8 come from a review of the decal revision (Requirements, section 8), made from the requirements, the
specification and the interface alone, and rows D9 and D10 from the decal revision's own testbench
work. Rows V1 and V2 come from the review of the plan's four-slot derivative.

The last column names what covers each fix as the design now stands. A testbench run is named by its
``+test`` name (Top-level testbench, section Runs). A model is the residency or the lane model of
Protocol models, with the known-bad variant that it must reject. A pass is stated with its commit only
where a committed record shows it. The models' results are those of Protocol models, section Results,
at commit 3d2511b, where each model passed and each variant failed as required. Every testbench run named
here passed in the bench check of sign-off at both levels (Slice sign-off, run 4, and Top sign-off,
run 6, and for the decal revision's runs Decal revision: slice sign-off, run 1), where the testbench runs on the RTL with the slice in place in the top. ``planned`` marks a fix
that nothing covers yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tiles A and B share one of 256 tagged header entries. After ``CLEAR``, A opens, drains and is
       freed, B takes over the entry, and A opens again with no record and sends replace blocks that
       overwrite its first pass in L2.
     - high
     - The header SRAM is a bitmap with one opened-since-clear bit for each of the unit's 8,192 tiles.
       Residency stays in the slot table.
     - residency model with variant 1 (overlapping header updates), at commit 3d2511b. Run ``churn``
       (the R1 sequence).
   * - R2
     - Link 0 sends quads of A, then of B in the same header entry, then ``FLUSH``, and links 1 to 3 send
       only ``FLUSH``. B waits for A, A closes only by LRU or ``FLUSH``, and the barrier waits for link 0,
       so every link stops.
     - high
     - With the bitmap no quad waits on a header entry.
     - residency model with variant 3 (tagged header), at commit 3d2511b. Run ``churn`` (the R2
       sequence, partner tile in the same and in another slice).
   * - R3
     - The tail was read at E3 and written at E7. A fragment to the same full pixel four cycles behind
       reads the tail at the edge that writes it and loses the earlier evicted node.
     - high
     - The tail address is sampled at E4 and its data registered at E5, so the tail has the list's
       window one edge later.
     - lane model with variant 3 (tail read at E3), at commit 3d2511b. Run ``overflow``
       (same-pixel fragments 1 to 4 cycles apart, overflowing).
   * - R4
     - A fragment 3 behind another to the same pixel needs the list written at the edge of its read, but
       the result register by then holds the next fragment's list.
     - medium
     - A list copy register at E6 and a tail copy register at E7 are the sources for 3 behind.
     - lane model with variant 4 (no list copy register), at commit 3d2511b. Run ``overflow``.
   * - R5
     - A 19-word block committed at once moves the Gray write pointer by three bits on one edge, and the
       ``l2_clk`` synchronizer can capture a pointer past the written words.
     - high
     - Every crossing pointer moves one Gray step an edge. The committed pointer is published one step
       a ``clk`` cycle.
     - Run ``backpressure`` (every block length through the FIFO, with the clock phase drifting). A
       check of the crossing with each pointer bit delayed on its own: planned.
   * - R6
     - ``l2_0_ready`` is held low in mid-block and ``rst_n`` is asserted. The L2 side had to finish that
       block before emptying the FIFOs, so blocks written after the reset were discarded and no reset
       length bounded the wait.
     - high
     - A core reset alone rolls the write side back to its last committed block and keeps the pointers.
       Only an L2 reset empties the FIFOs, by a handshake.
     - runs ``reset_core``, ``reset_l2`` and ``reset_both`` (resets swept over block transfers)
   * - R7
     - No pipeline flop carries the reserved mode bits to the insertion stage, so the decal revision
       needs four flops, or loads one flop early and mis-sorts the two fragments in flight.
     - high
     - The mode byte travels in node 0's coverage field through the node pipeline registers, and the
       revision adds one flop with the direction flop's enable.
     - Run ``config`` on the base revision (``MODE`` beats directly behind equal depths). Runs
       ``config_decal`` and ``decal`` on the decal revision, which fail on the base (Decal revision:
       function, run 1). The one-flop netlist difference, on the synthesized and the final slice
       (Decal revision: equivalence, run 1).
   * - R8
     - ``CLOSE`` directly behind the last quad of a tile is answered so fast that the first ``DRAIN``
       read samples the tail at the edge that writes that quad's tail.
     - medium
     - ``CLOSE`` passes down the lane pipeline, and the slot can be drained only after it has passed E7.
     - lane model with variant 8 (``DRAIN`` allowed at E2), at commit 3d2511b. Run ``overflow`` (an
       overflowing quad 0 directly in front of ``FLUSH``).
   * - R9
     - The drain unit writes the replace or merge flag into every header, but no slice port carried it,
       and the header read completes after the opening quad has left.
     - medium
     - The slot table keeps the flag, and ``CLOSE`` carries it to the slice.
     - residency model with variant 2 (``CLOSE`` ahead of the header read), at commit 3d2511b. Run
       ``churn`` (the flag checked on every block).
   * - R10
     - Four stacked ``fakeregfile_64x64`` are 112.0 um tall, and the slice was 110 um.
     - high
     - The slice is 118.8 um (440 rows) tall.
     - Slice placement, run 1, at commit 7ade9da (four register files in 440 rows). The slice
       floorplan check in CI.
   * - R11
     - A cut just west of the centre column carried link 0, part of link 1 and the beat buses of two
       slices, about 1,050 wires on 875 tracks of a 24 um band.
     - high
     - Every link pin sits over an 80 um centre column, and the 30 um north band carries only the beat
       buses, about 55% of its M4 and M6 tracks.
     - Top placement, run 1, at commit 3d2511b: global route without overflow, 36% to 47% of M4 and M6
       used at the column's edges, floorplan check passed (59 items). The top floorplan check in CI.
       Routing use, run 1: 56.2% of M4 and 54.7% of M6 over the column in the routed north band.
   * - R12
     - With every register-file column R0, the pins of one column face the back of the next, which is
       blocked on M1 to M4, and 2,048 data wires would cross on 1,750 M6 tracks.
     - high
     - Columns are mirrored in pairs around shared logic strips, and the tail column has its own strip.
     - Slice placement, run 1, at commit 7ade9da: global route without a gcell over capacity. The
       slice floorplan check in CI holds each column's orientation. Routing use, run 1: M6 over
       register-file column 1 is the busiest place of either level, 76.5% of its tracks (85.6% of those
       free of supply straps), and routed without a violation.
   * - R13
     - The architecture plan's registers give about 6,500 scan flops a slice, which at 0.32 um2 each
       fill a 142 x 110 um slice to 57% against 52%.
     - medium
     - The slice was 146 x 118.8 um as a first cut. Its width now follows from the synthesized cell
       area, and three node slots bring it to 137.7 um.
     - The slice floorplan check in CI (52% within 3 points). Slice placement, run 1, at commit
       7ade9da: 52.7%.
   * - S1
     - After ``CLEAR`` a tile that is not drawn again keeps its blocks of the previous frame in L2,
       because the architecture plan returned the headers to the fast-cleared state without exporting it.
     - high
     - ``CLEAR`` markers carry the clear flag, and the L2 reader treats every tile as empty after such a
       marker until a replace block for it arrives.
     - Run ``config`` (a frame after ``CLEAR`` that never touches one tile). The reader's side is not
       tested in the unit.
   * - S2
     - A slice reports its last slot free while the last words of that slot's final block still wait in
       its credit receiver behind a block of the other slice, and a ``FLUSH`` marker written then enters
       the FIFO ahead of them. The architecture plan gave no condition for writing the marker.
     - high
     - A channel's marker is written only when every slot of its two slices is free, both credit
       receivers are empty and no block is half written, and a slice reports a slot free no earlier than
       its last drain word.
     - residency model with variant 4 (marker on free slots alone), at commit 3d2511b. Run
       ``backpressure`` (FIFO 0 full when ``FLUSH`` closes the last slots of slice 0).
   * - S3
     - An L2 reset alone empties a FIFO holding the replace blocks of tile A. A's header bit stays set,
       so A's next pass carries the merge flag and is merged into content that the reader never
       received. The architecture plan did not say what an L2 reset leaves valid.
     - high
     - An L2 reset alone voids the frame and any pending marker, and the user sends ``CLEAR`` and
       redraws. A core reset alone also voids the frame, and the same recovery applies.
     - runs ``reset_l2`` (L2 reset with replace blocks waiting, then ``CLEAR`` and a redraw) and
       ``reset_both``
   * - S4
     - The architecture plan made the base the nearest depth, which in direction 1 is the largest, so
       every other node's offset is negative and wraps in 16 bits. Its header also did not say in which
       direction the lists are sorted.
     - high
     - The base depth is the numerically smallest depth in both directions, and header bit 62 carries
       the direction.
     - Run ``config`` (a direction change, then depths 0x900000 and 0x8FFF00 in direction 1). Every
       run checks each block's depths against its base and the direction of its lists.
   * - M1
     - Link 0 sends a quad of tile A, then one of tile B in the same tagged header entry, and link 1
       sends B. No barrier is needed for R2's deadlock: B waits for A's entry, and A is never closed.
     - high
     - As R2, the bitmap. No quad waits on a header entry.
     - residency model with variant 3 (tagged header), at commit 3d2511b
   * - M2
     - ``free_valid`` for a slot reaches the top while the slot's last block still waits in the credit
       receiver, behind a full FIFO or a block of the other slice. A marker written on free slots alone
       overtakes the block. This is S2's case, found again by the model.
     - high
     - As S2, the marker also waits for both credit receivers to be empty.
     - residency model with variant 4 (marker on free slots alone), at commit 3d2511b. Run
       ``backpressure``.
   * - M3
     - The open quad's clear of the count flops and its own read of them meet at E3. A count sampled at
       that edge is the earlier tile's, and the open quad inserts into a stale list.
     - high
     - The count flops are read in the cycle after E3 and the tail-valid flops in the cycle after E4,
       so the open quad reads a count of 0 and a tail-valid bit of 0.
     - lane model, which fails with the clear left out of the open quad's read (Protocol models,
       section Checks seen to fail, not part of the model's regular run). Run ``churn`` (every slot of
       every slice reused by tiles with overflowing lists).
   * - M4
     - A miss directly behind a hit of the same slice chose the slot to close before the hit's recency
       update was registered, so it closed the slot just used and moved a quad into the tile's next
       pass.
     - medium
     - The choice of a slot to close applies the pending recency update (commits 152c7b7 and c46f7e3).
     - Run ``churn`` (a hit and then a miss queued behind a quad that waits for its slot), which showed
       the fault before the fix
   * - D1
     - A decal at the depth of the pixel's tail, or decals stacked at one depth beyond ``NODE_SLOTS``,
       are evicted and blended under the tail, so the decal bit has no effect on them and the older
       decals end in the tail oldest first.
     - high
     - None within the revision's limit: the tail is not a list node, every evicted node blends under
       it (Requirements, section 1), and placing it over the tail would cost about 280 gates a slice in
       the merge loop. The specification states the case, and it awaits the driver team's decision.
     - not tested. The specification, section Decal revision.
   * - D2
     - A surface and a decal of equal depth land in two passes over one tile (a ``FLUSH`` or a
       least-recently-used close between them). The blocks are the same whatever the decal bit, so the
       L2 reader cannot sort the decal ahead.
     - high
     - None within the revision's limit. The specification gives the reader's rule (earlier pass first
       on equal depths), and the case awaits the driver team's decision.
     - not tested. The specification, sections What the L2 reader must assume and Decal revision.
   * - D3
     - The body listed nodes "from nearest to farthest", which leaves the order of equal depths open,
       and that order is the only record of the decal rule.
     - medium
     - The body is in list order, and the reader composites equal depths in that order.
     - every run compares each block's body with the reference model in list order
   * - D4
     - A ``MODE`` beat carries slot 0 and quad 0 and a coverage field that is not 0 with the decal bit
       set, so a reader of the forwarding rule could take it for a write to ``{0, 0}``.
     - medium
     - Only ``QUAD`` beats write, forward and insert (the lane's write and match terms are those of
       ``QUAD`` beats alone). The specification, section Forwarding, now says so of ``MODE``.
     - the lane's write and match terms (``QUAD`` beats only). Run ``decal``: quad 0 of slot 0 two and
       three cycles behind ``MODE`` beats with the decal bit set and cleared, in both directions. A quad
       never reaches a slice one cycle behind a ``MODE`` beat (Decal revision: function, run 1).
   * - D5
     - The specification gave the new flop no reset, and after a core reset the user was not told to
       send ``MODE`` again.
     - low
     - The flop is part of the mode register, which the slice's reset clears. The user sends ``MODE``
       after a core reset.
     - the mode register's reset in the RTL. Run ``decal`` (a core reset after the decal bit was set,
       then equal depths, which must take the base order).
   * - D6
     - The interface did not state the tie rule, that a ``MODE`` beat changing only the decal bit drains
       nothing, or that the base ignores bit 1.
     - low
     - The interface, section on configuration beats, states all three.
     - Run ``config`` on the base (mode bytes 0x02 and 0xFC with no effect) and ``config_decal`` on the
       decal revision (no flush on a change of bit 1)
   * - D7
     - The new flop joins the direction flop's chain, which can leave the slice's chains two flops
       apart.
     - low
     - Accepted, within the 5% of Requirements, section 3, and stated in the specification.
     - the scan balance check of the decal revision
   * - D8
     - The revision builds a level ``oitc_top_eco``, though the top is unchanged.
     - low
     - The specification says that the level reads the base top's netlist, layout and pins, and only
       the slice's views, GDS and RTL differ. Its ``[frozen]`` table holds the top to the base.
     - sign-off of ``oitc_top_eco`` (the frozen check)
   * - D9
     - ``config_decal`` orders equal depths in direction 0 alone, and every depth of its decal phase is
       the same. A decal select that keeps the base order in direction 1, swaps ``less`` and
       ``greater``, or takes one of them in both directions passes it (four of twelve edits of the
       patched RTL), and so does a mode register whose reset keeps the decal bit.
     - medium
     - Run ``decal`` for the decal revision: depths within 2 of each other in both directions, the
       decal bit set, cleared and set again behind open lists, every list overflowing, each pixel
       revisited 1, 2, 3, 4 or more beats later, then a core reset and equal depths in the base order.
     - Run ``decal`` on the decal revision, which fails on the base and on eleven of the twelve edits.
       The twelfth cannot be seen at the ports (Decal revision: function, run 1).
   * - D10
     - Run ``config`` expects the base order of equal depths behind ``MODE`` 0x02, so on the decal
       revision it fails on tile 335, quad 5.
     - low
     - The decal revision's testbench runs ``config_decal``, the same stimulus with the revision's
       expected blocks, in place of ``config``.
     - Runs ``config_decal`` and ``decal`` in the function checks of ``oitc_slice_eco`` and
       ``oitc_top_eco`` (Decal revision: function, run 1)
   * - V1
     - At four slots each lane adds 65 flops to each of the read-data, result and copy registers, 64 to
       the drain buffer and 64 for a third count bit, so the slice has about 8,190 flops and a placed
       area of about 10,320 um2. The 480-row trial core of 150.7 x 129.6 um is then above 52%, the
       strip grows to about 717 um, and the longest beat flight to about 280 um, where the top's 650 ps
       share of a slice port path was sized for 260 um. About 1,573 nets cross the middle pair of
       register-file columns on about 1,636 M6 tracks.
     - medium
     - The core is sized from the four-slot synthesis at 52%. The top's share of a slice port path is
       derived again for 280 um (671 ps, the slice's 407 ps) before the slice is hardened, and the
       crossing is measured at placement and global route.
     - Four-slot slice, runs 1 to 4 (placed utilisation 52.6%, no overflow, 1,400 nets across the
       middle pair on 1,809 free M6 tracks on global routes) and Boundary budget, run 1. Flat timing of
       the four placements: planned.
   * - V2
     - The RTL at four slots is already frozen, but the plan left the outline out of the limits until
       after the first placement, so the first placement had no outline to be held to.
     - medium
     - The four-slot limits carry the outline goals from the start (slice die 19,400 to 20,200 um2, top
       die at most 128,000 um2), and the utilisation check holds 52%.
     - the goals check of every sign-off run of ``oitc4_slice`` and ``oitc4_top`` (Four-slot slice
       sign-off 3: 19,766 um2) and the utilisation check of the four-slot own checks. CI's
       utilisation check runs on the three-slot slice.
