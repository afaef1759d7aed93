Slice route, run 1
==================

The first route of the slice, from the placed database of the slice flow
(synthesis netlist of 27,723 cells, 6,895 registers and 16
``fakeregfile_64x64``) through the clock tree, repair at two corners, global
and detailed routing, fill, extraction, GDS and the hand-off views. It was run
with ``make slice`` from the working tree before commit 9bbad61, which adds
these stages, and it reached every stage. The sign-off run on its ``final.def``
(``--only slack,electrical,clocks``) passed slack and clocks and failed
electrical. Three problems were met on the way, and their cause and cure are
given below.

Results
-------

============================== ======================================================
item                           result
============================== ======================================================
stage reached                  final database, GDS, views (``lef``, ``ss``, ``tt``, ``ff``)
setup at SS (sign-off)         WNS +31.3 ps, TNS 0
hold at FF (sign-off)          WNS +8.8 ps, TNS 0
setup, hold (flow, extracted)  +12.7 ps at SS, +6.2 ps at FF
global route                   no gcell edge over capacity
detailed route                 0 violations, 0 antenna violations
area                           9,258 um2 of cells and macros, 56% of the core
clock tree                     436 buffers, 7 levels, 231 to 246 ps at SS by the tree's estimate
clock (sign-off)               latency 228 ps at SS, skew 55 ps, port skew 44 ps, slew 36 ps at TT
electrical (sign-off)          failed: ``in_valid`` and ``drain_credit`` meet logic unbuffered
============================== ======================================================

From ``build/oitc_slice/final/final.rpt``::

    ss setup WNS 12.7 TNS 0.0 hold WNS 18.6 TNS 0.0
    tt setup WNS 206.8 TNS 0.0 hold WNS 12.1 TNS 0.0
    ff setup WNS 261.4 TNS 0.0 hold WNS 6.2 TNS 0.0
    Design area 9258 um^2 56% utilization.

The worst setup path at sign-off runs from ``tail_bypass5`` to
``tail_result[14]`` in lane 1 (the overflow merge), the worst hold path from
``in_data[149]`` to ``beat[149]``.

Register files off the M4 tracks
--------------------------------

The first detailed route stopped at once: none of the 3,328 signal pins of the
register files had an access point. The pins are on M4, whose tracks lie at
0.012 + k x 0.048 um, and every pin of the register file lies on that grid
relative to the macro's origin. The floorplan places the macros exactly at the
rows of its plan (y = 1.890, 31.240, 60.590 and 89.940 um), none of which is a
multiple of 0.048 um, so every pin lies between two tracks.

The stage ``macro_tracks`` now moves each register file by less than half a
pitch onto the track grid (-0.018, +0.008, -0.014 and +0.012 um for the four
lanes) and moves its 111 M4 to M5 supply vias with it along the M5 straps.
Both supply nets stay connected by the grid check, and the router then found
access to every pin. The floorplan script should place the macros on this grid
itself; this stage is then a no-op and can go.

Register-file clocks
--------------------

With the register files' clock pins hung straight on the nearest leaf net of
the register tree, one leaf (a BUFx4 with 24 registers) took 119 ps instead of
about 40, since the two clock pins of a register file load 50 fF, as much as
fifty register clock pins. The input registers on it were clocked 45 ps after
the mean, and hold at SS was -153 ps. Each register file now gets a BUFx16f of
its own beside its clock pins, fed from the net that feeds the nearest leaf of
the ungated tree. Two faults of the first script were found on the way: it
took the clock pins of the clock gates for registers, and it fed register
files from leaves behind a clock gate, while the RTL clocks them from ``clk``
directly. Both rows with a buffer of its own are from the corrected script.

====================================== ============ ============
register-file clock pins               hold at SS   hold at FF
====================================== ============ ============
on the nearest leaf net                -152.9 ps    -71.3 ps
own BUFx8 beside the nearest leaf      -57.4 ps     -43.7 ps
own BUFx16f beside the nearest leaf    -58.2 ps     -37.2 ps
====================================== ============ ============

Slack is before hold repair, after the tree, with placement parasitics. The
rest of the hold misses at that point are the ports' input registers and the
register files' 50 ps hold time, which hold repair then met with about 3,800
buffers.

A limit on the tree's skew was tried on the side and not kept: bounded at
20 ps, the tree's latency rose to 285 to 294 ps for a skew of 8 ps; bounded at
50 ps, it came out as the unbounded one (233 to 248 ps, skew 15 ps).

Global route
------------

With the platform's reserve of a quarter of the tracks on every layer, the
global route overflowed on 2,873 gcell edges, nearly all horizontal on M6 over
the register-file column between the strips of slots 0 and 1 and of slot 2.
M6 is the only layer that crosses a column, and it holds no cell pins, so it
now keeps all its tracks. The remaining overflow lay in the 1.35 um channels
between the register files of a column and in the band under them, on M2 and
M4, by one or two tracks, with free tracks on each of those edges. The reserve
was lowered in steps, each judged at the global route:

======================================= ================= ========================
reserve M2 / M3 / M4 / M5 / M6          edges over        where
======================================= ================= ========================
0.25 / 0.25 / 0.25 / 0.25 / 0.25        2,873             M6 over the middle column
0.25 / 0.25 / 0.25 / 0.25 / 0           7                 M2, M4 under the middle column
0.2 / 0.2 / 0.2 / 0.2 / 0               3                 M2, M4 in channels
0.15 / 0.2 / 0.2 / 0.2 / 0              0 (run 1), 1      M2 in a channel
0.1 / 0.2 / 0.15 / 0.2 / 0              0                 (run 2 on)
======================================= ================= ========================

Reserves given by region (none over the columns, the platform's in the strips)
were tried as well; the router then reported more overflow than with the layer
reserves alone, and they were dropped. A detailed route made on the side from
a global route with one edge over by one track ended with no violations in
under a minute, but the flow still starts detailed routing only from a global
route without overflow.

Before repair on the global routes, setup at SS read -151 ps (after the tree it
was +31 ps), and repair brought it back to -7 ps. Extracted after the detailed
route it read +12.7 ps. The cause of the drop at the global route was not
looked into.

Not checked
-----------

- The decks (drc, lvs), power and drop, equivalence of the routed netlist and
  the rest of sign-off were not run.
- The skew on the ports' registers is 44 ps against the limit of 55 ps; it
  was not tuned.
