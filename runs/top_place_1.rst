Top placement, run 1
====================

The first placement of the top netlist from synthesis (RTL at commit 3d2511b:
19,483 cells, 6,671 registers, three SRAMs, the four slices as black boxes)
with the slice abstract written from the slice's placed database of Slice
placement, run 1 (138.78 x 119.88 um). It was run with ``make place-top
floorplan-top`` at the same commit, with ``-o
build/oitc_slice/place/detailed_place.odb`` so that the slice's database was
taken as it stood. It reached global routing, the report, the picture and the
floorplan check (59 items passed).

Floorplan
---------

The slice came out narrower and 1.08 um taller than the first cut (138.78 x
119.88 um against 146 x 118.8 um), so the strip is 655.5 x 164.2 um (4.0:1)
rather than 680 x 163 um.

============================== ==================================================
item                           result
============================== ==================================================
die                            655.452 x 164.160 um, core 1.728 um and 1.08 um in
slices                         R0 at x 1.728, 148.608, 368.064, 514.944 um, y 14.04 um
channels                       8.100 um between slices 0 and 1 and slices 2 and 3
centre column                  80.676 um
north band, south band         30.24 um, 14.04 um
link pins                      1,116 on M5 and M7, x 293.2 to 362.4 um (69.1 um)
drain pins                     134 on M5 and M7, x 323.6 to 332.0 um
west pins                      19 beside the north band, 2 (``l2_clk``, ``l2_rst_n``) beside the south band
SRAMs                          header R0 and FIFO 1 R0 on the column's east side, FIFO 0 MY on its west side
============================== ==================================================

Results
-------

============================== ======================================================
item                           result
============================== ======================================================
cells                          21,972 placed (389 buffers from repair), 3,741 taps
cell area                      3,382.4 um2; 67.1% of the core with macros
legalisation                   average move 0.2 um, largest 26.1 um
setup at SS, ideal clocks      WNS +0.122 ns, TNS 0 (placement estimate)
global route                   no overflow on any layer; M4 15.7%, M6 17.0% used
tightest place                 118% of what detailed routing can fill, at the north-west corner of ``u_slice1``; 2.2% of the die over 100%
static drop (estimate)         VDD 1.16%, VSS 1.29% of 0.63 V
early sign-off                 PARTIAL: lock, placement (taps), sdc, constrained and exceptions passed
run time                       about 30 s from netlist to picture
============================== ======================================================

Nets that cross the bands, from ``build/oitc_top/place/report.txt``, counted
from the global route's guides at the channels and at the column's edges
against the tracks of each horizontal layer within the band::

    north band at x 287.4 M2: 226 nets on 810 tracks, 27.9%
    north band at x 287.4 M4: 219 nets on 607 tracks, 36.1%
    north band at x 287.4 M6: 170 nets on 455 tracks, 37.4%
    north band at x 368.1 M2: 247 nets on 810 tracks, 30.5%
    north band at x 368.1 M4: 286 nets on 607 tracks, 47.1%
    north band at x 368.1 M6: 189 nets on 455 tracks, 41.5%
    south band at x 287.4 M4: 81 nets on 270 tracks, 30.0%
    south band at x 368.1 M6: 66 nets on 202 tracks, 32.7%

At the channels (x 144.6 and 510.9 um) the north band is below 20% on every
layer. The beat buses therefore use 36% to 47% of M4 and M6 at the column's
edges, below the plan's 55%, since M2 takes a share of them.

What was learned
----------------

Three trial passes came before this run: one with an earlier synthesis trial
of the top (18,716 cells) and a stand-in slice abstract of 146 x 118.8 um, one
with that netlist and an abstract of a trial slice database with four node
slots (164.05 x 118.8 um), and one with the first synthesis of the top RTL
(19,894 cells) and that trial abstract.

Cells in the channels reach the column only across a slice, where the top has
no horizontal layer. The first pass placed credit receiver registers there
and left 3,688 gcell edges of overflow, nearly all horizontal over the slices.
The channels now have no rows and carry a placement blockage.

Legalisation takes partial blockages as hard. With the bands' 25% blockages
kept through detailed placement, band repeaters and receiver registers moved
into the column by up to 309 um. The blockages are now removed after global
placement.

The top's grid as first committed was estimated at 2.09% (VDD) and 3.20%
(VSS), with each slice at an assumed 80 mW and each SRAM at 2 mW. VSS's bumps
started half a pitch inside the die, leaving its south-west corner 70 um from
a bump, and the FIFOs' M4 rails reached the grid through two M5 straps.

=============================================== ======================= ===============================
change                                          netlist, slice view     result
=============================================== ======================= ===============================
rows in the channels                            trial, stand-in         3,688 overflow edges
channels without rows                           trial, stand-in         no overflow
band blockages kept through legalisation        first, trial abstract   largest move 309 um, WNS -72 ps
band blockages dropped after global placement   first, trial abstract   largest move 16.5 um, WNS +120 ps
grid as first committed                         trial, trial abstract   VDD 2.09%, VSS 3.20%
M8 and M9 every 10 um a net                     trial, trial abstract   VDD 1.82%, VSS 2.89%
bumps in a checkerboard across the die's edges  trial, trial abstract   VDD 1.65%, VSS 1.29%
M5 every 1.08 um over the SRAMs                 trial, trial abstract   VDD 1.12%, VSS 1.01%
=============================================== ======================= ===============================

Clock plan
----------

``clk`` enters on M6 at the west edge (y 158.0 um) and runs on a trunk in the
north band to a root over the column's middle (x 327.7 um). From there two
branches run west and east in the north band to the slices' clock pins, which
sit on the slices' north edges at x 66.8, 213.7, 433.2 and 580.0 um: 114.0 um
and 105.5 um to the inner slices, 260.9 um and 252.3 um to the outer ones. The
inner taps get the same number of buffer stages as the outer ones and wire or
delay cells to match, and the root is balanced against the slice's own
insertion delay from its timing view. The column's registers and the SRAMs
take a tree of their own from the root. ``l2_clk`` enters at the west edge at
y 8.0 um and runs in the south band to the column's south end, about 325 um.
The bands stay at 25% cell density in global placement, which leaves room for
the trunk buffers.

Not checked
-----------

- The slice has no timing view yet, so no path to or from a slice pin was
  timed, and repair left 61 slice outputs (``u_slice0/drain_data[0]`` first)
  above the slew limit for want of a driver model.
- The drop estimate rests on an assumed 80 mW a slice and uses the analysis
  of the place and route tool, not sign-off's; the slices' own drop is not in
  it.
- No clock tree, scan stitching, timing repair, detailed routing or DRC was
  run. The early sign-off run used a copy of the top's configuration with a
  ``[[macro]]`` entry for ``oitc_slice`` pointing at the abstract, which the
  configuration does not have yet.
