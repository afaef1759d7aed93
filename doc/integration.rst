OIT fragment-list compressor: integration notes
###############################################

The unit is delivered as one hard block, ``oitc_top``, with its four slices placed inside it. It is a
strip of 655.5 x 164.2 um (Top placement, run 1) that abuts the shader export on its north edge and the
L2 fabric on its south edge. The GPU carries eight of them, one in each render output partition, and each unit sees only
the tiles of its own interleave slot (fixed tile ``x[1:0]`` and ``y[0]``). Port tables and timing at the
ports are in OIT fragment-list compressor: interface. Nothing in these notes rests on a sign-off run yet.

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
exception between them. The port budgets assume that the neighbour's clock and the unit's clock pin are
balanced at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface
     - time left outside the unit
   * - fragment links, both directions
     - 450 ps of the ``clk`` period
   * - drain channels, both directions
     - 410 ps of the ``l2_clk`` period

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

``make top`` builds the views of the base revision (``oitc_top``) into ``build/oitc_top``, and ``make
slice`` those of the slice into ``build/oitc_slice``, from the repository's own checkout. The decal
revision (``oitc_top_eco``) is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - view
     - content
     - file
   * - GDS
     - the routed unit with its slices merged in
     - ``final/final.gds``
   * - LEF
     - abstract of the unit with pins, obstructions and power straps
     - ``views/oitc_top.lef``
   * - Liberty
     - timing model of the unit at SS (0.63 V, 100 C), TT and FF, each written alone and without the
       constraints' driving cells
     - ``views/oitc_top.ss.lib``, ``.tt.lib``, ``.ff.lib``
   * - netlist
     - Verilog netlist of the unit and of the slice
     - ``views/oitc_top.v``, ``oitc_slice/final/oitc_slice.v``
   * - SPEF
     - extracted parasitics (one set of RC rules serves every corner)
     - ``views/oitc_top.spef``, ``oitc_slice/final/oitc_slice.ss.spef``
   * - SDC
     - constraints of the unit for ``func`` and ``shift``
     - ``constraints/oitc_top/func.sdc``, ``shift.sdc``
   * - pin order
     - pin order for the shader export and for the L2 fabric
     - ``doc/pins/north.csv``, ``doc/pins/south.csv``

The register-file and header SRAM models of the kit are characterised at one typical corner only, so
every SRAM timing and power figure in these views will be an estimate.
