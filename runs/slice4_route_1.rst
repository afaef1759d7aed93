Four-slot slice, runs 1 to 4
============================

The four-slot slice (`oitc4_slice`) is the frozen RTL synthesized with ``OITC_NODE_SLOTS=4`` and put
through the slice flow with ``make SLOTS=4 slice``. Every run below reached GDS and the views unless
its row says otherwise, on 4 threads, in about 3 minutes from the netlist.

Synthesis and floorplan
-----------------------

================================ ==================================== ==================================
item                             four slots (run 4)                   plan
================================ ==================================== ==================================
cells, flops                     31,029 and 7,931                     31,559 and about 8,190
synthesis area                   9,255.6 um2, register files 4,586.5  --
placed area (cells, taps, files) 10,230.0 um2                         about 10,320 um2
die                              151.254 x 130.680 um, 19,766.9 um2   about 154.3 x 130.7 um
core                             150.17 x 129.60 um (480 rows)        about 153 x 129.6 um
placed utilisation               52.6% (utilisation check)            52%
final utilisation                54.1%                                --
strips                           39.4, 39.4 and 29.6 um               --
scan chains                      991 and 992 registers, 0.10%         about 1,025
================================ ==================================== ==================================

The floorplan scripts found the 20 register files, five columns by four rows, by query and sized
the core from the synthesis at 52%, as at three slots. Columns 0 and 1 face the first strip, columns
2 and 3 the second, and the tail column the third, so that columns 1 and 2 stand back to back in the
middle of the die. The die lies inside the outline goal of 19,400 to 20,200 um2.

Nets across the middle pair of columns
--------------------------------------

``make SLOTS=4 crossing-slice`` counts the nets with pins on both sides of each wall of columns
between two strips, and on global routes the nets whose routes cross the wall's middle line, with
their share of the M6 tracks over the wall that the straps leave free (1,809 of 2,025).

===================== ====================== ====================== =======================
run                   pins both sides, place pins both sides, route routed across (on M6)
===================== ====================== ====================== =======================
1 (budget 650 ps)     1,142 (63.1%)          1,242 (68.7%)          1,832 (1,371, 75.8%)
4 (budget 671 ps)     1,210 (66.9%)          1,305 (72.1%)          1,880 (1,400, 77.4%)
===================== ====================== ====================== =======================

The plan's trial counted about 1,573 nets on about 1,636 M6 tracks (96%). The wall between column 3
and the tails carries 907 nets by pins (50.1%) in run 4.

Where each lane's loop and the drain buffer stand was tried on run 1's placement, by fencing their
registers in regions before the seed placement (a register at 50% density in a band centred on its
lane's row, the timing placement and detailed placement as in the flow). Every arrangement raised the
crossing:

=============================================================== ============== ===============
registers fenced                                                 pins, middle   insertion loop
=============================================================== ============== ===============
none (the flow)                                                  1,142          +111.9 ps
each slot's read, result, copy and drain registers beside its    1,813          +91.0 ps
column
lanes 0 and 1 in the first strip, lanes 2 and 3 in the second    2,331          +95.2 ps
every lane in the second strip                                   3,084          +73.1 ps
every lane in the first strip                                    3,142          +91.3 ps
the drain buffer's entries beside their columns alone            1,788          +110.4 ps
each lane in its row across both strips (30% density)            1,653          +78.0 ps
no cells between the two middle columns (blockage)               1,537          +154.6 ps
=============================================================== ============== ===============

A lane's loop reads and writes all four of its register files, two on each side of the middle pair,
and its compare and shift logic follows its operands. With the registers left free, the placer puts
each lane's loop in the lane's own row across the middle pair, and the drain buffer between the lanes'
copy registers and the south pins. Fences split that logic from its registers: the combinational
nets then cross instead (comparisons of the crossing nets by driver showed combinational logic, the
register files' data and the loop registers in that order). The blockage between the two middle
columns sent the nets that had met a cell there across in one piece, and on global routes it gave
1,969 nets across, 1,479 of them on M6, and 3 gcell edges over capacity. The flow therefore keeps the
placer's own choice, with the lanes' rows and the channels between them as the plan's floorplan
gives them, and no fence.

Runs
----

====== ================================== ============= ============== ============ ========= ======
run    change                             global route  setup, SS      hold, FF     router    result
====== ================================== ============= ============== ============ ========= ======
1      first run, M4 reserve 0.15         1 edge over   --             --           --        stopped
1      M4 reserve 0.1                     0, +32.7 ps   +44.4 ps       +6.9 ps      0         GDS
2      slice side 407 ps (top 671 ps)     0             +27.0 ps       +8.4 ps      0         GDS
3      restitch fixed (see below)         1 edge over   --             --           --        stopped
4      M2 reserve 0.05                    0, +25.6 ps   +40.1 ps       +13.1 ps     0         GDS
====== ================================== ============= ============== ============ ========= ======

Setup and hold are the flow's figures on its own extraction at the final stage. The overflows were
one track on one gcell edge at the foot of the middle pair, at (66.1, 3.4) um on M4 in run 1 and at
(54.2, 1.1) um on M2 in run 3, where the drain's and the lanes' wires pass below the register files.
The reserves of the three-slot slice were set for its 1.35 um channels, and the four-slot channels are
3.24 um. Run 4 routed with no router violation and no antenna violation.

Sign-off 1 on run 2 (Four-slot slice sign-off 1) ended FAIL, and runs 3 and 4 are its fixes:

::

    FAIL  equiv        4 of 6 items passed, 194 s
            fail registers: 5 of 7931 registers' next states differ from the synthesised netlist:
            g_lane[3].u_lane.copy_list_q[34], g_lane[3].u_lane.read_list_q[34], ...
    FAIL  electrical   12 of 13 items passed, 382 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: in_data[277]

Equivalence of each stage's netlist with the RTL found the restitch stage at fault. Repair after the
first stitch had merged the end inverters of chains 0 and 7 into functional inverters of the same
nets (``_34267_``, which drives ``copy_list_q[34]``, and ``_33367_``), and the restitch moved those
cells' inputs to the new last registers. The restitch now cuts a chain's end path at the first net
that feeds more than the chain and gives the chain a cell of its own there, with the same inversion.
The restitched netlist of run 2's tree was then proven equal to the RTL (the equivalence script, with
``scan_en`` held at 0). ``in_data[277]`` met its register with no cell between, since hold repair had
given it no delay cell. An input left bare after the repair on global routes now gets a port buffer
(``in_data[121]`` in run 4). Release 1.1's restitch, repair and global-route stages, run again with the
changed scripts on its own databases, wrote the same DEFs byte for byte.

Sign-off 2 on run 4 (Four-slot slice sign-off 2) passed equivalence, RTL, gate simulation and the port
check, and failed on the new port buffer::

    FAIL  parasitics   0 of 3 items passed, 595 s
            fail SS: 2 of 39235 loaded nets have no or partial parasitics (unrouted or open?): in_data[121], ...
    FAIL  slack        30 of 36 items passed, 596 s
            fail hold/func/SS: -0.019703 ns (at least 0), in_data[121] to beat[121]$_DFF_P_/D; ...
    ERROR power        0 of 1 items passed, 854 s
            error run: the parasitics do not fit the layout (instance port_buffer_in_data\[121\]7578:A not found)

The buffer had taken the port's name with its brackets, which ended up escaped in the cell's name, and
extraction could not match it. Port buffers now take the name without brackets; release 1.1's are on
scalar ports and keep theirs. Sign-off 2 was stopped there, and the slice was built again (run 5, the
same figures as run 4 with the buffer renamed).

Insertion loop
--------------

``make SLOTS=4 loop-at-place``, ``loop-at-cts`` and ``loop-signoff`` (the flow's extraction of the
routed slice), run 4, SS with scan registers, clock gates, OCV and uncertainty:

============================== =========== =========== ===========
stage                          insertion   merge       into merge
============================== =========== =========== ===========
placement (ideal clocks)       +116.2 ps   +63.3 ps    +60.3 ps
after the tree                 +127.0 ps   +56.8 ps    +37.6 ps
after routing                  +106.1 ps   --          --
============================== =========== =========== ===========

The loop keeps more than 5% of the period (55.6 ps) at placement, so the four-slot slice needs no
restructuring of the RTL.

Sign-off 3
----------

Four-slot slice sign-off 3 read run 5 and passed 28 checks. It failed only ``record``, because
``runs/signoff.csv`` had no row for the level yet::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  gatesim      18 of 18 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1212 s
    figures: bench_frags_per_cycle=16 ... die_area_um2=19766 ... power_mw=107.8 period_ns=1.111
      setup_slack_ns=0.048857 hold_slack_ns=0.010659 ...
    SIGNOFF FAIL oitc4_slice (not signed off): 28 passed; failed: record; ...

Setup is +48.9 ps at SS and hold +10.7 ps at FF, against the flow's +40.1 and +13.1 ps. The DRC deck
ran on 45 of the die's 224 windows. Sign-off 4, the same layout with ``--record``, ended SIGNOFF PASS
with 28 checks (``runs/signoff/record_2.0/oitc4_slice.txt``) and wrote the level's row of
``runs/signoff.csv``.

Not checked here
----------------

The crossing figures of the plan's trial were not remade, so the comparison with its 1,573 nets rests
on the plan's count.
