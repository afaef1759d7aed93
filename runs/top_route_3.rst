Top routing, run 3
==================

The top rebuilt from its floorplan at commit bebd93e (``make top``, 5 minutes on 4 threads), to
mend the three misses of Top sign-off, run 1: the static drop, LVS of the merged stream and the
slices' rewired scan inputs. The slice is the one of Slice routing, run 3, with its views.

Static drop
-----------

Sign-off's drop of 4.77% (VDD) and 5.39% (VSS) lay at ``u_slice3`` in run 1. Its current file
showed the cause: each slice's 126 mA entered the grid at a node in the middle of each of the
slice's M6 supply straps, and flowed there through the one top M7 strap nearest that point. The
analysis draws a block's current at the centre of each shape of its LEF pins, and the abstract gave
each M6 strap as one shape 138 um long. The slice itself draws its current all along the strap,
from the M5 straps every 2.7 um under it. The abstract's straps are now cut into one piece for each
M5 strap (``flow/top/split_supply_pins.py``, 44 straps into 2,290 pieces); the metal is the same.

The grid was then judged by the same analysis in a session of its own on the top's grid stage
(the slices at their 87.9 mW, the SRAMs at their Liberty power, no standard cells), with the kit's
sheet resistances (M8 and M9 as M7). A FIFO register file became the worst point: it draws 7.9 mA
from 45 short M4 rails, and the core's straps cross it with three M6 pairs and one M7 pair.

=========================================================== ============ ============
grid                                                        worst VDD    where
=========================================================== ============ ============
run 1's grid, whole straps in the abstract                  4.68%        ``u_slice3``
run 1's grid, straps cut                                    1.69%        FIFO 0
FIFO straps on M6 (2.16 um) and M7 (2.88 um), joined to M8  0.91%        FIFO 0
and M8, M9 straps of 2.0 um                                 0.74%        FIFO 0
=========================================================== ============ ============

The flow takes the FIFO straps and M8 and M9 straps of 1.8 um, below the width at which the
technology asks for two cuts a via. A sign-off run of the drop alone then read 0.81% (VDD) and 0.73%
(VSS) at FIFO 1, and the whole run 0.79% and 0.78% (Top sign-off, run 2).

LVS
---

The merged stream of run 1 held a slice that differed from the slice's own GDS. Two causes were
found by comparing the two cells. The GDS of run 1 had been merged from an older slice layout (4,293
``BUFx2`` against 3,970 in the slice's final DEF). And the merge copied the slice's pin shapes to the
drawn datatype a second time, although the slice's own stream already carries that copy. The merge
also renamed the slice's copies of the kit's cells (``AND2x2_ASAP7_75t_L$1``). The top's stream now
takes the slice from its final GDS by the make dependency, copies pins for the top cell alone, and
merges every renamed cell into the original of the same name where the two are drawn alike (141
cells, none differing). LVS passes (Top sign-off, run 2).

Scan order and the header SRAM's clock
--------------------------------------

Each chain now runs from ``scan_in[k]`` through the four slices first, then the top's ``clk``
segment, the lockup latch and the ``l2_clk`` segment. The slices' ``scan_in`` pins stay on the ports
as in the RTL, so equivalence and the RTL check pass. Chains are 4,281 and 4,282 flops.

The first rebuild failed equivalence on ``u_residency.u_header.u_macro/clk``. The tree step hangs
each SRAM clock pin on a copy of the nearest leaf buffer, and the nearest leaf lay behind the clock
gate of link 3's skid buffer. Leaves behind a clock gate are now passed over.

Port hold
---------

The first whole sign-off of this layout missed hold at FF by 6.7 ps from ``scan_in`` into
``u_slice0`` (Top sign-off, run 2). The routed ECO stage now puts the kit's hold cells in front of
every endpoint of an input port's path whose hold at FF is under 35 ps in the flow's analysis: 8
endpoints, 8 cells (commit 44dc547). The figures below include them.

Figures
-------

============================= ==============================================
cells, taps                   21,744 and 3,801 at placement; 164,191 components routed, fill included
overflow, router violations   0 and 0
setup, hold (flow)            +18 ps at SS, +10 ps at FF (after the routed ECO)
``clk`` at the slice pins     452.8 to 456.2 ps, against the slice's 229.6 ps insertion
``clk`` top registers         592.9 to 690.9 ps (SS), skew 98 ps
``l2_clk`` registers          335.4 to 360.0 ps (SS), skew 24.5 ps
drop estimate (placed top)    1.35% VDD, 1.38% VSS (the flow's own analysis, each slice at 88 mW)
============================= ==============================================

The flow's estimate on the placed top reads higher than sign-off, because its analysis places a
block's current differently. It stays an estimate for the grid's design.
