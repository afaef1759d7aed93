OIT fragment-list compressor: integration notes
###############################################

The unit is delivered as one hard block, ``oitc_top``, with its four slices placed inside it. It is a
strip of 655.99 x 165.24 um that abuts the shader export on its north edge and the L2 fabric on its
south edge. The GPU carries eight of them, one in each render output partition, and each unit sees only
the tiles of its own interleave slot (fixed tile ``x[1:0]`` and ``y[0]``). Port tables are in OIT
fragment-list compressor: interface, and the port budgets in section Clocks below.

Two revisions are delivered (Requirements, section 8). The base revision sorts a fragment of equal
depth behind the existing node. The decal revision sorts it ahead while bit 1 of the mode byte is set,
and is otherwise the same: its slices are the base slices with one flop and a patch of gates added by an
ECO on the routed slice, and its top is the base top's layout, netlist, pins and pin order with the
revision's slices in it. Both are interchangeable at the unit's boundary, so the chip's floorplan, grid
and routing do not depend on which one is chosen. The levels are ``oitc_slice`` and ``oitc_top`` for the
base, ``oitc_slice_eco`` and ``oitc_top_eco`` for the decal revision.

Clocks
******

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - note
   * - ``clk``
     - 1111 ps
     - 10 ns
     - fragment links, all core logic
   * - ``l2_clk``
     - 909 ps
     - 10 ns
     - drain channels only, asynchronous to ``clk`` in ``func``

Both clocks enter on the west edge. The unit's own constraints treat the two clocks as asynchronous and
bound each internal crossing by a maximum delay of one ``l2_clk`` period, so the chip needs no timing
exception between them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface
     - time left outside the unit
   * - fragment links, both directions
     - 450 ps of the ``clk`` period
   * - drain channels, both directions
     - 410 ps of the ``l2_clk`` period

Every input may change as soon as the clock edge reaches the unit's mean register, and every output may
change as soon as the edge reaches the neighbour's, so the least delay of each port is 0 ps in both
directions. That is the neighbours' contract, and the unit's own hold repair keeps its input paths to
it. The slices' least port delays inside the unit are budgets between the unit's own levels and do not
reach its ports.

The budgets and the least delays count from the mean clock arrival at the unit's registers, not from
its clock pins. In both modes the constraints take each port's delays against the register whose clock
arrives nearest the mean over the top level's registers of that clock (the SRAMs, and the slices'
registers inside their views, are not counted), as sign-off does, and sign-off's clock check holds every
port register within 5% of the period of that mean. The chip therefore balances the shader export's
registers against the unit's mean ``clk`` arrival and the L2 fabric's registers against its mean
``l2_clk`` arrival, which come after the clock pins by the insertion below. Each arrival counts from
the clock pin, midway between the early and the late latency, in functional mode on sign-off's
parasitics (``make port-insertion``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 14 14 22 20

   * - top
     - clock
     - corner
     - mean of all registers
     - mean of port registers
     - port registers, earliest to latest (spread)
     - run
   * - three slots
     - ``clk``
     - SS
     - 556.3 ps
     - 519.7 ps
     - 508.6 to 536.0 ps (27.4 ps), 2,237 registers
     - Port insertion, run 1, on the parasitics of Top sign-off 15
   * - three slots
     - ``clk``
     - FF
     - 312.6 ps
     - 285.9 ps
     - 277.2 to 294.7 ps (17.4 ps)
     - as above
   * - three slots
     - ``l2_clk``
     - SS
     - 341.8 ps
     - 317.4 ps
     - 316.0 to 319.4 ps (3.3 ps), 153 registers
     - as above
   * - three slots
     - ``l2_clk``
     - FF
     - 201.0 ps
     - 187.4 ps
     - 186.3 to 190.7 ps (4.4 ps)
     - as above
   * - four slots
     - ``clk``
     - SS
     - 631.3 ps
     - 620.4 ps
     - 601.1 to 652.0 ps (50.9 ps), 2,237 registers
     - Port insertion, run 1, on the parasitics of Four-slot top sign-off 3
   * - four slots
     - ``clk``
     - FF
     - 350.5 ps
     - 338.2 ps
     - 328.3 to 351.3 ps (23.0 ps)
     - as above
   * - four slots
     - ``l2_clk``
     - SS
     - 349.4 ps
     - 327.6 ps
     - 317.3 to 332.1 ps (14.8 ps), 152 registers
     - as above
   * - four slots
     - ``l2_clk``
     - FF
     - 208.1 ps
     - 195.6 ps
     - 190.8 to 198.6 ps (7.8 ps)
     - as above

Resets
******

``rst_n`` is synchronous to ``clk`` and ``l2_rst_n`` to ``l2_clk``, both active low. Each must be held for
at least 32 cycles of its own clock with that clock running, and must be released synchronously to it.
The two resets can be asserted alone, together or overlapping in any order. At power-up both are
asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect seen by the chip
   * - ``rst_n`` alone
     - Open tiles are abandoned. The fragment links stop taking beats, and take them again once the
       tile headers have been cleared, 256 cycles after the reset has passed its pipeline. Blocks
       already committed to the drain FIFOs keep flowing to the L2 fabric, and the core never waits on
       ``l2_<c>_ready``.
   * - ``l2_rst_n`` alone
     - Both drain FIFOs are emptied by a handshake between the clocks, and the drain channels stay quiet
       until it has finished, shortly after the reset ends. The fragment links keep working.
   * - both
     - The whole unit is cleared.

Obligations of the L2 reader
****************************

The L2 reader turns the blocks back into per-pixel lists. The block and marker formats are in OIT
fragment-list compressor: specification, section Drain unit and block format.

* A block with the replace flag replaces whatever the reader holds for that quad of the tile. A block
  with the merge flag is merged into it. The first pass over a tile after a ``CLEAR`` or a core reset sends a
  replace block for each of its 16 quads, and every later pass sends merge blocks.
* Each header carries the direction in which its lists are sorted. Blocks on the two sides of a
  direction change are told apart only by this bit, because a direction change writes no marker.
* Depths are the header's base depth plus the node's offset in a packed body, and the full depth in a
  raw body. Offsets are never negative.
* A marker with the clear flag 0 (from ``FLUSH``) follows, in its channel, every block of every fragment
  sent before the ``FLUSH``. The two channels carry their markers independently.
* After a marker with the clear flag 1 (from ``CLEAR``) the reader treats every tile as empty until a
  replace block for it arrives. The unit exports the fast-clear state in no other way.
* After an L2 reset alone, the frame in progress and any marker not yet received are void. The reader
  ignores every block and marker until a marker with the clear flag, and the user must send ``CLEAR``
  and redraw, because tiles already opened would otherwise send merge blocks for lost replace blocks.
* After a core reset alone, the blocks that still arrive are whole, but the frame is void all the same.
  The same recovery applies, ``CLEAR`` and a redraw, and the reader ignores everything until the
  ``CLEAR``'s marker.

Within a channel, blocks and markers never interleave, and the reader must accept ``l2_<c>_valid`` low
between the words of one block. The blocks of one tile arrive in pass order and, within a pass, in quad
order. The blocks of the two slices on a channel arrive in no fixed order.

Pins
****

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - pins
     - placement
   * - north
     - 1,116
     - ``frag0_`` to ``frag3_``, all over the centre of the strip, x 293.5 to 362.7 um from the west
       edge, link 0 westmost, on alternate M5 and M7 tracks
   * - south
     - 134
     - ``l2_0_`` and ``l2_1_``, centred, channel 0 westmost, x 323.9 to 332.3 um
   * - west
     - 21
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` beside the north band,
       ``l2_clk`` and ``l2_rst_n`` beside the south band
   * - east
     - 0
     -

The pin places are those of Top routing, run 3. The pin order for each neighbour is written by the pin
script and kept in ``doc/pins/north.csv`` (shader export) and ``doc/pins/south.csv`` (L2 fabric), one
row a pin from west to east with its layer and its x position from the die's west edge. Sign-off holds
both files to the floorplan that the build makes.

Scan
****

The unit has 8 mux-D scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, enabled by ``scan_en``. In
shift both clocks are pulsed from the tester at 10 ns. Chain ``i`` runs from ``scan_in[i]`` through
chain ``i`` of ``u_slice0`` to ``u_slice3``, then through the top's ``clk`` flops and a lockup latch into
its ``l2_clk`` flops, so ``scan_in`` is captured on ``clk`` and ``scan_out`` launched on ``l2_clk``. Every
chain holds 4,281 or 4,282 flops (Top routing, run 3). Clock gates are transparent while ``scan_en`` is
1.

Power
*****

The unit's power mesh is on M8 and M9 and takes its supply at points on its M9 straps every 50 um in
both directions, with the VDD and VSS points in a checkerboard. The chip's grid above the unit must
connect at those points. The static IR drop limit
inside the unit is 3% of the supply on each rail, measured from the feed points and shared equally
between the top grid and the slices. Any drop in the chip's grid above the feed points comes on top of
that and belongs to the chip's own budget. The analysis counts every macro at its Liberty power at the
workload, which is above the 2 mW a macro that the requirements assume.

Hand-off views
**************

``make top`` builds the views of the base revision into ``build/oitc_top``, and ``make slice`` those of
its slice into ``build/oitc_slice``. ``make slice-eco`` builds the decal revision's slice into
``build/oitc_slice_eco`` by its ECO script on the base's routed slice, and ``make top-eco`` its top
views into ``build/oitc_top_eco``. Each comes from the repository's own checkout, and ``make signoff``
builds and signs off all four levels in turn.

.. list-table::
   :header-rows: 1
   :widths: 14 38 24 24

   * - view
     - content
     - base revision
     - decal revision
   * - database
     - routed, filled database of the unit and of the slice (OpenROAD ``.odb`` and DEF)
     - ``oitc_top/final/final.odb``, ``oitc_slice/final/final.odb``
     - ``oitc_top_eco/final/final.odb`` (the base top's, copied), ``oitc_slice_eco/final/final.odb``
   * - GDS
     - the routed unit with its slices merged in
     - ``oitc_top/final/final.gds``
     - ``oitc_top_eco/final/final.gds``
   * - LEF
     - abstract of the unit with pins, obstructions and power straps
     - ``oitc_top/views/oitc_top.lef``
     - the same file, copied to ``oitc_top_eco/views``
   * - Liberty
     - timing model of the unit at SS (0.63 V, 100 C), TT and FF, each written alone and without the
       constraints' driving cells, over the slice's own views
     - ``oitc_top/views/oitc_top.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - ``oitc_top_eco/views/oitc_top.ss.lib``, ``.tt.lib``, ``.ff.lib``
   * - netlist
     - Verilog netlist of the unit and of the slice
     - ``oitc_top/views/oitc_top.v``, ``oitc_slice/final/oitc_slice.v``
     - ``oitc_top_eco/views/oitc_top.v`` (copied), ``oitc_slice_eco/final/oitc_slice.v``
   * - SPEF
     - extracted parasitics (one set of RC rules serves every corner)
     - ``oitc_top/views/oitc_top.spef``, ``oitc_slice/final/oitc_slice.ss.spef``
     - ``oitc_top_eco/views/oitc_top.spef`` (copied), ``oitc_slice_eco/final/oitc_slice.ss.spef``
   * - SDC
     - constraints of the unit for ``func`` and ``shift``
     - ``constraints/oitc_top/func.sdc``, ``shift.sdc``
     - the same
   * - pin order
     - pin order for the shader export and for the L2 fabric
     - ``doc/pins/north.csv``, ``doc/pins/south.csv``
     - the same, held by the decal revision's ``rebuilt`` and ``frozen`` checks and ``make frozen-top-eco``

Paths are under ``build/``. The register-file and header SRAM models of the kit are characterised at one
typical corner only, so every SRAM timing and power figure in these views is an estimate, and so are the
setup and hold margins, power and static drop that rest on them.

What the integrator must assume:

* The unit's timing views are written from its own extraction. The chip's timing must use them with the
  chip's own wires to the pins, and the port budgets of section Clocks.
* The neighbours' registers must be clocked balanced against the unit's mean register arrival of each
  clock, which comes the insertion given in section Clocks after the unit's clock pin, and not against
  the unit's clock pins, since the port budgets count from that arrival.
* The decal revision's slice views differ from the base's only inside the slice. Its ports, LEF and
  pin order are the base's.
* No figure has been checked in silicon. Sign-off ran its DRC deck on a sample of windows at each level
  (see the README), so the whole layout has not been checked against the deck.

Equivalence results
*******************

The netlists of all four levels have been compared with their RTL in functional mode, by sign-off's
``equiv`` (final netlist against the synthesized one) and ``rtl`` (final netlist against the RTL)
checks and by the project's own proofs. The decal revision's RTL is the base RTL with
``eco/decal.patch`` applied to a copy. Its top is the base top's netlist, so its top-level proofs are
those of the base top's netlist run again beside the revision's slices.

.. list-table::
   :header-rows: 1
   :widths: 18 40 18 24

   * - level
     - compared
     - result
     - run
   * - ``oitc_slice``
     - final netlist against the synthesized netlist
     - 6 of 6 items
     - Slice sign-off, run 8
   * - ``oitc_slice``
     - final netlist against the RTL
     - 7 of 7 items
     - Slice sign-off, run 8
   * - ``oitc_slice``
     - stitched, placed netlist against the RTL
     - equivalent, 70 outputs
     - CI run times, run 9
   * - ``oitc_top``
     - final netlist against the synthesized netlist
     - 6 of 6 items
     - Top sign-off, run 13
   * - ``oitc_top``
     - final netlist against the RTL
     - 6 of 6 items
     - Top sign-off, run 13
   * - ``oitc_slice_eco``
     - final netlist against the synthesized netlist of the patched RTL
     - 6 of 6 items
     - Decal revision: slice sign-off, run 5
   * - ``oitc_slice_eco``
     - final netlist against the patched RTL
     - 7 of 7 items
     - Decal revision: slice sign-off, run 5
   * - ``oitc_slice_eco``
     - synthesized netlist with the decal flop held at 0 against the base RTL
     - equivalent, 78 outputs
     - Release 1.1, sign-off and checks
   * - ``oitc_slice_eco``
     - final netlist with the decal flop held at 0 against the base RTL
     - equivalent
     - Release 1.1, sign-off and checks
   * - ``oitc_slice_eco``
     - final netlist against the patched RTL (own proof)
     - equivalent
     - Release 1.1, sign-off and checks
   * - ``oitc_top_eco``
     - final netlist against the synthesized netlist
     - 6 of 6 items
     - Decal revision: top sign-off, run 9
   * - ``oitc_top_eco``
     - final netlist against the RTL
     - 6 of 6 items
     - Decal revision: top sign-off, run 9

The proofs with the decal flop held at 0 show that the revision's slice differs from the base only
through that flop, ``mode[1]``. The others show that its netlists implement the patched RTL, including
the order with the decal bit set. Each own proof was also run on an input that must fail (the decal flop
held at 1 against the base RTL, and the base netlist against the patched RTL), and both failed.

What the results leave out:

- Scan mode. Every comparison of a stitched or final netlist holds ``scan_en`` at 0 and compares no
  ``scan_out``. Shift is left to the scan shift simulation of each level.
- The register files and the header SRAM, which are compared at their pins only.
- Power-up. The sign-off comparisons start from matching register states, and the project's own
  proofs after three cycles of reset, with registers matched by behaviour rather than by name.
- In the comparison of the slice's final netlist with its RTL, 152 of 23,059 compare points (tail
  merge results) rest on random simulation of 20,000 cycles rather than a proof (Slice sign-off, run
  4), and 160 of 23,062 in the decal revision's slice (Decal revision: slice sign-off, run 5).
- The decal bit at 1 in the proofs that hold it at 0.
- Clock-domain crossings, which the crossing check of each sign-off run judges instead.

Four-node-slot derivative
*************************

The derivative (release 2.0) is the same unit built at four node slots a list: ``oitc4_top`` with four
``oitc4_slice`` copies for the base revision, ``oitc4_top_eco`` with ``oitc4_slice_eco`` copies for the
decal revision. Its ports, clocks, resets, modes, scan ports and port budgets are those of the
three-slot unit. The one difference at the ports is the block length: a block on a drain channel is 1 to
21 words long, against 1 to 17 at three slots (OIT fragment-list compressor: interface, section Blocks
and markers), so an L2 reader sized for 17 words overflows on the derivative. Its cells and module
names are the same, so the hard block keeps the name ``oitc_top`` in its views.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - three slots (release 1.1)
     - four slots (release 2.0)
   * - outline
     - 655.99 x 165.24 um
     - 704.214 x 176.040 um (123,969 um2), 4.0:1
   * - slice
     - 139.32 x 119.88 um, 16 register files
     - 151.254 x 130.680 um, 20 register files
   * - macros in the unit
     - 67
     - 83
   * - north pins
     - 1,116, x 293.5 to 362.7 um
     - 1,116, x 317.4 to 386.6 um, the same order
   * - south pins
     - 134, x 323.9 to 332.3 um
     - 134, x 347.8 to 356.2 um, the same order
   * - scan chain length
     - 4,281 and 4,282 flops
     - 4,799 and 4,800 flops

The pin order for each neighbour is in ``doc/pins/four_slots/north.csv`` and ``south.csv``, held by
sign-off to the derivative's floorplan. The pins lie on the same edges and in the same order as the
three-slot unit's, shifted east with the wider slices, and the clock, reset and scan pins stay on the
west edge. The power mesh and its feed points follow the same rule, with the points of the derivative's
own grid (``signoff/oitc4_top.power.toml``).

``make SLOTS=4 top`` and the other targets of `Hand-off views`_ build the derivative's views under
``build/oitc4_top``, ``build/oitc4_slice``, ``build/oitc4_top_eco`` and ``build/oitc4_slice_eco``, with
the same file names. ``make signoff`` builds and signs off both sizes side by side.

Inside the unit the top owns 671 ps of each slice port path and the slice 407 ps, for the longer beat
flight (OIT fragment-list compressor: specification, section Derivative boundary budgets). The
equivalence of every netlist with its RTL at four slots was proven by sign-off's ``equiv`` and ``rtl``
checks of each level, and the decal slice's ECO netlist by the project's equivalence script against the
patched RTL (Decal revision at four slots: slice ECO, run 1). The decal slice's own proofs ran again at
four slots (Release 2.0, sign-off and checks): its synthesized and final netlists with the decal flop
held at 0 are equivalent to the base RTL and differ from it with the flop at 1, and both are equivalent
to the patched RTL, from which the base netlists differ. The derivative's slice power at the workload
is 107.8 mW at TT (Four-slot slice sign-off 4) and the unit's 454.4 mW (Four-slot top sign-off 1),
estimates as at three slots. Sign-off reads setup +53.8 ps at SS and hold +5.0 ps at FF at the top of
both revisions, and +48.9 ps and +10.7 ps in the slice (+48.7 ps and +10.9 ps in the decal slice).

