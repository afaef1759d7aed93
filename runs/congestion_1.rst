Routing usage, run 1
====================

The routed layouts of both levels were measured with ``make congestion`` at commit fded56d. For
each region and each routing layer from M2 to M7, the report gives the routed wire of the signal
and clock nets inside the region against the track length the region offers. That length is the
number of the layer's tracks (from the DEF's ``TRACKS`` statements) inside the region times the
region's extent along the layer. The column *of free* leaves out the track length that lies under
the supply nets' own straps and rails. Obstructions of the macros are not taken off.

============ ========================================== ============================================
level        DEF read (sha256, first 12 digits)         layout
============ ========================================== ============================================
slice        ``build/oitc_slice/final/final.def``       Slice sign-off, run 1 (rebuilt at commit
             (``17bab998db2a``)                         6caf9e4)
top          ``build/oitc_top/final/final.def``         Top routing, run 3 (rebuilt at commit
             (``c005acda988c``)                         bebd93e), after the routed ECO
============ ========================================== ============================================

The regions come from the floorplans. The slice's three strips are the ``strips`` ranges of its
plan, and its register-file columns are the gaps between the strips and the core's edges. Each
region spans the whole die height. The top's bands span the die's width, and its centre column
runs from the south band to the north band. The report also cuts the north band into the pieces
over each slice and over the column.

Taken over the whole die, the script's totals equal the router's own totals in its log on every
layer: 310,173 um and 375,727 vias for the slice, and 489,703 um and 383,241 vias for the top's
``detailed_route.def``. No wrong-way wire was found on either level.

Top
---

North band and centre column, usage of all tracks with usage of the tracks free of supply in
parentheses:

===== =============== ================= ===============
layer north band      band over column  centre column
===== =============== ================= ===============
M2    13.2% (15.2%)   29.6% (34.3%)     5.3% (6.0%)
M3    5.7% (5.7%)     33.1% (33.2%)     8.5% (8.6%)
M4    22.8% (22.8%)   56.2% (56.2%)     9.6% (9.6%)
M5    4.9% (5.2%)     29.7% (31.8%)     6.8% (7.4%)
M6    25.8% (26.7%)   54.7% (56.6%)     7.6% (8.1%)
M7    2.6% (2.8%)     16.7% (18.2%)     5.3% (6.0%)
vias  195,021         126,362           118,098
===== =============== ================= ===============

The south band's busiest layer is M6 at 19.2% (20.7% of free). Along the north band, the two
horizontal layers that carry the beat buses:

====================== ============ ==============
north band over        M4           M6 (of free)
====================== ============ ==============
``u_slice0``           10.2%        12.0% (12.4%)
``u_slice1``           26.8%        30.3% (31.3%)
centre column          56.2%        54.7% (56.6%)
``u_slice2``           26.8%        32.7% (33.9%)
``u_slice3``           9.3%         12.6% (13.0%)
====================== ============ ==============

From ``build/congestion/top.txt``::

    north band over the column: x 287.928 to 368.064 um, y 135.000 to 165.240 um
    M4     horizontal      630    50485.7        0.0   28387.6           0.0   56.2%    56.2%
    M6     horizontal      472    37824.2     1282.2   20681.7           0.0   54.7%    56.6%
    busiest layer M6, 54.7% of its tracks, 56.6% of those free of supply

Slice
-----

Usage of all tracks, with usage of the tracks free of supply in parentheses where the two differ.
The strips are named west to east, strip 0 between columns 0 and 1, strip 1 beside column 2 and
strip 2 beside the tail column.

===== ============= ============= ============= ============ ============= ============= ============
layer strip 0       strip 1       strip 2       column 0     column 1      column 2      column tail
===== ============= ============= ============= ============ ============= ============= ============
M2    9.6% (11.1%)  15.8% (18.3%) 9.8% (11.3%)  0.0%         4.2%          0.2%          0.0%
M3    18.3% (18.4%) 26.6% (26.7%) 13.4%         0.0%         0.2%          0.0%          0.0%
M4    25.8%         37.4%         22.3%         0.2%         5.5%          2.2%          0.2%
M5    24.3% (27.0%) 27.2% (30.1%) 8.2% (9.1%)   2.2% (2.5%)  22.7% (25.2%) 3.6% (3.9%)   1.0% (1.1%)
M6    17.3% (19.4%) 33.5% (37.4%) 10.9% (12.2%) 0.4% (0.5%)  76.5% (85.6%) 47.9% (53.6%) 0.4% (0.5%)
M7    0.0%          0.0%          0.0%          0.0%         0.0%          0.0%          0.0%
vias  111,611       174,948       82,408        51           6,024         661           24
===== ============= ============= ============= ============ ============= ============= ============

M7 is empty because the slice routes its signals on M2 to M6.

From ``build/congestion/slice.txt``::

    column 1: x 47.034 to 55.394 um, y 0.000 to 119.880 um
    M5     vertical        174    20859.1     2092.4    4729.9           0.0   22.7%    25.2%
    M6     horizontal     1873    15658.3     1655.3   11984.4           0.0   76.5%    85.6%
    busiest layer M6, 76.5% of its tracks, 85.6% of those free of supply

Risks R11 and R12
-----------------

The north band is busiest over the centre column, where M4 carries 56.2% and M6 56.6% of its free
tracks, which leaves about 44% of each. This is the plan's 55% of M4 and M6. Over the inner slices
the band carries 27% to 34% and over the outer ones 9% to 13%, so the beat buses thin out away
from the column as planned. The centre column itself stays below 10% on every layer. R11 stands
as planned, and the route ended without violations (Top routing, run 3).

In the slice, the strips are light. The busiest is strip 1, with 37.4% of the free tracks on M4 and
on M6. The load of R12 sits on M6 over column 1, which every wire between strip 0 and strip 1 must
cross. Its 11,984 um of M6 equal 1,433 wires straight across the 8.36 um column, on 1,873 tracks of
which 198 lie under the supply straps. That is 76.5% of the tracks and 85.6% of the free ones, the
tightest figure of either level. Column 2 carries 53.6% of its free M6 tracks. This agrees with the
global route of Slice route, run 1, which overflowed on M6 over this column while a quarter of the
tracks was held back, since 76.5% is more than three quarters. The crossing is below the review's
estimate for columns that are all R0, but column 1 keeps a margin of only about 14% of its free M6
tracks, and M6 is the only layer that crosses a column (Slice route, run 1).

================================== ================================ ==================================
figure                             before routing                   routed (this run)
================================== ================================ ==================================
north band over the column, M4     55% planned, 51.2% and 58.2% of  56.2%
                                   the nets at the column's west
                                   and east edges (the top's
                                   global route)
north band over the column, M6     55% planned, 49.7% and 52.3%     54.7% (56.6% of free)
wires across column 1 on M6        2,048 on 1,750 tracks with every 1,433 on 1,873 tracks, 76.5%
                                   column R0 (design review)        (85.6% of free)
================================== ================================ ==================================

The global route's figures count the nets that cross a cut, from
``build/oitc_top/route/global_route.txt``. This run averages the wire over an area, so the two
agree only where the wires run straight through.

Bad inputs
----------

``make congestion-bad`` ran ten cases on inputs derived from the slice's DEF. A region that ends
on the die's edge passed, and the script exited 1 with its message for a region 1 nm past the edge,
a region of three values, a DEF with no ``TRACKS``, a DEF without the horizontal M2 tracks, a DEF
whose M4 wires were turned vertical, a malformed patch in a net, one net more declared than
written, a missing DEF and the slice's DEF against the top's floorplan. In a trial run with the
script's die check loosened by one DEF unit, the target reported the case ``outside`` as missed.

Not checked
-----------

- Macro obstructions are not taken off. The register files block M1 to M4 of the columns, the
  slices block the top's layers that their abstract covers, and the top's three SRAMs stand in the
  centre column, so the usage of those layers there is low against tracks that cannot be used.
- A track counts as taken by supply only where its centre line lies under the strap. The spacing
  to the strap, and the 96 nm gap inside each pair of the slice's M6 straps, are not counted, so
  the figure of free tracks is a lower bound on the usage of the usable tracks.
- Clock nets under the non-default rule are counted once, although their doubled spacing takes
  more tracks (483 clock nets in the slice, 554 in the top).
- The figures are averages over each region. Local peaks inside a region, such as at the link pins
  or over one gcell, are not shown, and no gcell map was read.
