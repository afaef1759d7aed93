Decal revision: slice ECO, run 1
================================

The decal revision is brought into the routed, signed-off base slice as a functional ECO. The routed base
(``build/oitc_slice/final/final.odb``) is read and never written. The patch of ``flow/eco/patch.py``
(method ``equality``, 172 cells) is applied in the router's session by ``flow/eco/route.tcl``. The new
cells are placed with every other cell locked and routed incrementally. The base's own finish, GDS and
view scripts then run on the result. The runs were made on commit d88a23d with the files of
``flow/eco/`` and ``flow/eco.mk`` of this record, at 6 threads for the route and 2 to 4 for the rest.

Flow
----

``make slice-eco`` runs synthesis of the patched RTL, the patch, the routed ECO, the final database and
the views. ``make equiv-eco`` and ``make eco-report`` follow it. Each stage reruns only when the content
of its inputs changes.

=====================  ==============================================================================
Stage                  What it does
=====================  ==============================================================================
``eco-patch``          patch lines (``cell``, ``connect``, ``disconnect``, ``remove``) checked by random
                       simulation of every endpoint against the new synthesis
``eco-route``          patch applied, fillers taken out within 6 um of each new cell, the other cells
                       locked around ``detailed_placement``, wires of every touched net destroyed,
                       ``global_route -end_incremental``, ``detailed_route``, antenna check
``eco-final``          ``flow/slice/finish.tcl`` and ``flow/slice/gds.py`` of the base: fill,
                       ``global_connect``, database, DEF, netlist, one SPEF a corner, GDS
``eco-views``          ``flow/slice/views.tcl``, LEF and SS, TT, FF Liberty, one session a view
``equiv-eco``          the netlist of the ECO database against the patched RTL, ``scan_en`` at 0,
                       ``scan_out`` off both sides
``eco-report``         cells against the base DEF, the new register's clock and chain, chain lengths,
                       the loop's worst paths, then the slack check
=====================  ==============================================================================

Results
-------

The route stage added 172 cells, removed 5 and moved none. It took 28 s. The router ended with no
violations and the antenna check with none, so no repair round was needed. The placer put one new
cell (``eco_cell_102``) 3.4 um from its target, and the incremental global route left an overflow of
49 on its first pass, which the router cleared by rerouting the nets around it. From the route
script's own summary::

    cells added 172, removed 5, moved 0
    fillers removed 14644, nets emptied 0, nets routed anew 463
    router violations 0, antenna violations 0

``make eco-report`` compared the final DEF with the base's (fillers and taps left out):

=====================================  =============================================================
Figure                                 ECO run 1
=====================================  =============================================================
instances of the base                  36,308 (36,292 cells and 16 register files)
cells added                            172 (1 SDFHx1, 171 gates)
cells removed                          5 (2 AND3x2, NAND2x1, NOR2x1, OR2x2)
cells resized, moved                   0, 0
clock tree and fixed cells changed     0
outline, pins                          unchanged
new register                           ``mode[1]$_SDFFE_PP0P_`` on ``clknet_leaf_45_clk``, as
                                       ``mode[0]``
chain position                         chain 5, register 541, behind ``mode[0]$_SDFFE_PP0P_``
chain lengths                          861 to 863 registers, within 0.12 % of their mean
=====================================  =============================================================

The loop's slack on the extracted layout (``flow/eco/loop_timing.tcl``; the worst path into each
lane's ``result_list``, ``result_count`` and ``evicted`` registers):

======  ===============  ===============  ==============  ==============
Lane    setup SS, base   setup SS, ECO    hold FF, base   hold FF, ECO
======  ===============  ===============  ==============  ==============
0       75.4 ps          -207.1 ps        22.8 ps         22.5 ps
1       74.0 ps          -267.6 ps        21.3 ps         21.4 ps
2       99.2 ps          -271.6 ps        26.5 ps         26.6 ps
3       92.3 ps          -242.9 ps        24.3 ps         24.4 ps
======  ===============  ===============  ==============  ==============

The whole slice went from 28.3 ps to -271.6 ps of setup slack at SS, and from 5.8 ps to 5.7 ps of hold slack at FF.
In shift mode the new register's hop meets hold at FF by 20.2 ps into its scan input and 133.2 ps out of
it. Every failing path starts at the new register. Its QN drives 32 gates and an INVx2 that drives 24
more, across all four lanes::

    366.2  612.8 ^ mode[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    254.8  867.5 v eco_cell_4/Y (INVx2_ASAP7_75t_L)
    ...
           -271.6   slack (VIOLATED)

The patch therefore needs a buffered decal net before its layout can pass, on top of being 22 cells over
the limit of 150 gates. Neither was mended in this run.

Equivalence
-----------

``make equiv-eco`` proved the netlist written from the ECO database equal to the patched RTL, with
``scan_en`` held at 0 (verdict equivalent, exit 0).

``make equiv-eco-bad`` runs the same job on the routed base netlist, which lacks the revision, and must
fail. It did, with the verdict not equivalent (exit 1): 1,024 compare points rest on registers that
have no partner in the base netlist. Excerpts of both logs are kept in ``tools/logs/``.

Checks seen to fail
-------------------

``flow/eco/loop_check.py`` passed on the base layout (all 8 checks met) and failed on the ECO layout,
as the table shows. ``make eco-loop-check-cut`` times the same ECO layout with the clock period cut to
778 ps (70 %) and requires the check to fail. It did, with lane 0 at -540.1 ps. The make target
``eco-report`` therefore fails on this run, after its report is written.

The inverted-direction patch
----------------------------

``flow/eco/patch.py --method flip`` (``flow/eco/flip.py``) builds the cheaper patch. With decal set, the
decal select equals the complement of the base select taken with the direction inverted, for every value
of less and greater. The routed direction tree has one INVx4 (``rebuffer235``) whose nine loads all lie
in insertion logic, and one net (``net240``) that serves eight insertion gates and the branch towards the
overflow merge and the drain. The script turns the INVx4 into an XOR with decal and moves the eight
loads to one XNOR of their own. Each lane's keep exists as a routed net (for example ``_20030_``, an
AND2x2 with a buffer tree of about 30 loads), as does the first-above term in 10 of the 12 selects. The
correction is an XOR on keep with decal, active4 and the count above the slot, or on first-above without
active4. The muxed count bits and ``count > 1`` exist as routed nets in every lane, so each correction
term is one AND2, AND3, OA21 or OA211.

By random simulation with equal depths biased in, lane 0 (all three selects) and lane 1 slots 0 and 1
took the XOR. Lane 1 slot 2 did not. Its node select ``keep[1] && !keep[2]`` is an AND3 of the two
terms of keep[1]'s AO21 and not keep[2] (``remap8488``), and neither term is an XOR away from its
decal form. Reconnecting that AND3's two term inputs to the corrected keep[1] would need no cell,
because ``!keep[2]`` implies active4. This has not been written or simulated. Lanes 2 and 3 were not
reached, so the patch has no count yet. By the structure seen, the estimate is one added and one removed
cell for the direction, 4 inverters for decal, 12 to 16 correction gates, 12 to 16 XORs and 3 cells for
the register. That is some 35 to 40 cells against the 172 of this run.

Sign-off probe
--------------

``signoff run signoff/oitc_slice_eco.toml --only slack,electrical -j 4`` on the ECO files failed both
checks, on the decal net as above::

    FAIL  electrical   9 of 13 items passed, 211 s
            fail slew/func/SS: 57 pins over; worst eco_cell_328/B1 0.6538 ns (at most 0.32), eco_cell_324/B1 0.6538 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 212 s
            fail setup/func/SS: -0.21571 ns (at least 0), mode[1]$_SDFFE_PP0P_/QN to g_lane[2].u_lane.result_list[87]$_DFFE_PP_/D; 949 of 15070 endpoints miss, by 110 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.21571 hold_slack_ns=0.009985

Not checked
-----------

The scan shift simulation (``flow/scan/scan_shift.py``) was not run on the ECO netlist. KLayout's DRC
and LVS were not run on the ECO GDS. Of the sign-off checks only ``slack`` and ``electrical`` were run
on the ECO files. The inverted-direction patch is unfinished, so steps 1 to 3 have not been
rebuilt with it. The new register's D logic (one AO33x2 copied from the new synthesis) and its reset
were covered only by the equivalence run above.
