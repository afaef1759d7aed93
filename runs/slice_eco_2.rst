Decal revision: slice ECO, run 2
================================

The decal revision is brought into the routed base slice by the inverted-direction patch
(``flow/eco/patch.py --method flip``, now the default of ``make slice-eco``). The base layout
(``build/oitc_slice/final/final.odb``, setup 28.3 ps at SS and hold 5.8 ps at FF) was read and not
written. The route, final database, GDS and views ran as in run 1, with the router at 4 threads (the
default ``PNR``). The runs were made on commit e584862 with the files of ``flow/eco/`` and
``flow/eco.mk`` of this record.

Patch
-----

With decal set, each insert-position select equals the complement of the base select taken with the
direction inverted. The patch therefore turns the direction buffer of the insertion logic into an XOR
with decal and corrects each select by an XOR with decal, the count above the slot and, where the
corrected net is keep, active4. Each correction is checked before any layout step by random simulation
of every endpoint against the synthesis of the patched RTL, over 2,048 words in which each lane's new
depth equals a list entry's (or is one bit off) in a quarter of the words. A select that no candidate net can
correct stops the patch with the lane, the slot and the ends that stayed wrong.

Two selects reuse the terms of a keep or first-above gate in a gate of their own. Those inputs are moved
to the corrected net, which needs no cell:

* lane 1 slot 2, the AND3 ``remap8488`` (``keep[1] && !keep[2]``) takes the corrected keep[1];
* lane 2 slot 2, the OA211 ``remap8483`` (not keep[2] and not bypass4, the eviction select) takes the
  corrected first-above term ``_22258_``.

The second case was new in this run. Lane 2 builds its slot 2 first-above term three times from the
same two terms, and an XOR on any one of the three left the others wrong (128 of 256 ends wrong on
``_22258_`` alone). From ``build/oitc_slice_eco/patch/summary.txt``::

    lane 2 slot 2: remap8483 A1 moved to _22258_
    lane 2 slot 2: remap8483 A2 moved to _22258_
    lane 2 slot 2: XOR on _22258_ (first above of slot 2) _22259_ (keep of slot 2)
    endpoints compared with the new register free: 9268, all equal, 1025 of them differ from the new register at 0
    cells added 42
    cells removed 1

Decal net
---------

In run 1 the flop's QN drove 56 loads across all four lanes, and 57 pins failed slew. In this run the
QN drives three cells beside the flop: the inverter of its own D logic, the inverter of its chain hop and a
BUFx4f. The buffer drives the direction XOR and XNOR and one INVx2 for each lane, which is placed
at the mean position of that lane's corrections and drives only that lane's 3 to 5 correction gates.

======  ===================  =====================
Lane    inverter at (um)     correction gates
======  ===================  =====================
0       44.6, 22.0           3
1       59.0, 41.2           4
2       62.6, 76.7           5
3       62.6, 98.9           3
======  ===================  =====================

The new flop is placed beside ``mode[0]`` on its clock leaf (``clknet_leaf_45_clk``) and is stitched
behind it in chain 5.

Results
-------

From the route report::

    cells added 42, removed 1, moved 0
    fillers removed 16131, nets emptied 0, nets routed anew 87
    router violations 0, antenna violations 0

``make eco-report`` ended with ``loop check: met, 10 checks read``. ``make eco-loop-check-cut`` timed the
same layout at 778 ps and failed as required, with every lane between -284.4 and -325.5 ps.

========================================  ============================  ==============================
Figure                                    run 1 (equality patch)        run 2 (flip patch)
========================================  ============================  ==============================
cells added                               172 (1 SDFHx1, 171 gates)     42 (1 SDFHx1, 41 gates)
cells removed                             5                             1 (INVx4 ``rebuffer235``)
cells resized, moved                      0, 0                          0, 0
loop setup at SS, lane 0 (base 75.4 ps)   -207.1 ps                     21.8 ps
loop setup at SS, lane 1 (base 74.0 ps)   -267.6 ps                     35.5 ps
loop setup at SS, lane 2 (base 99.2 ps)   -271.6 ps                     7.5 ps
loop setup at SS, lane 3 (base 92.3 ps)   -242.9 ps                     48.6 ps
loop hold at FF, lanes 0 to 3             22.5, 21.4, 26.6, 24.4 ps     22.8, 21.3, 26.5, 24.3 ps
slice setup at SS, flow                   -271.6 ps                     7.5 ps
slice hold at FF, flow                    5.7 ps                        5.7 ps
slice setup at SS, sign-off probe         -215.7 ps                     26.7 ps
slice hold at FF, sign-off probe          10.0 ps                       9.8 ps
slew at SS, sign-off probe                57 pins over, worst 0.654 ns  0 pins over, worst 0.301 ns
shift hold at FF, into and out of flop    20.2 ps, 133.2 ps             20.2 ps, 29.6 ps
chain lengths                             861 to 863                    861 to 863 (chain 5: 863)
scan shift, every chain                   not run                       8 of 8 chains pass
scan shift, chain 3 cut                   not run                       7 of 8, chain 3 fails
equivalence with the patched RTL          equivalent                    equivalent
the same job on the base netlist          not equivalent                not equivalent
========================================  ============================  ==============================

The worst path of the slice is now lane 2's, from ``node4[42]`` through the slot 2 compare, the OR2 of
``_22258_``, its new XOR and ``remap8483`` into ``evicted[36]``. Its lane lost 92 ps against the base. Of
that, the XOR takes 44 ps and the OR2 30 ps, since ``remap8483`` took the AO33 and AO21 outputs
directly in the base. The flow's extraction gives it
7.5 ps of slack and the sign-off probe's 26.7 ps. The other lanes keep 22 ps or more.

Scan
----

``build/oitc_slice_eco/final/scan_chains.txt`` is made by ``flow/eco/chains.py`` from the base's
stitching report, with ``mode[1]`` behind ``mode[0]`` in chain 5. ``make scan-shift-slice-eco`` shifted
1,119 bits through every chain of the ECO netlist and found each chain's length as listed.
``make scan-shift-slice-eco-cut`` cuts chain 3 and requires that chain alone to fail, and it did. The
report script was seen to fail when pointed at chain 4, which does not hold ``mode[0]``.

Equivalence
-----------

``make equiv-eco`` proved the netlist of the ECO database equal to the patched RTL with ``scan_en`` at
0 (verdict equivalent, exit 0). ``make equiv-eco-bad`` failed as required on the base netlist (verdict
not equivalent, exit 1, with 1,024 compare points on registers without a partner). The function proofs
of the revision on the final netlist are given in the table below. Excerpts of the logs are in
``tools/logs/``.

==============================  ============================================  ======================
Target                          Job                                           Result
==============================  ============================================  ======================
``equiv-decal-off-final``       ECO netlist, decal tied to 0, base RTL        equivalent (exit 0)
``equiv-decal-rtl-final``       ECO netlist, patched RTL                      equivalent (exit 0)
``equiv-decal-on-bad-final``    ECO netlist, decal tied to 1, base RTL        differs (exit 1)
``equiv-decal-rtl-bad-final``   base netlist, patched RTL                     differs (exit 1)
==============================  ============================================  ======================

The two jobs that must differ did, which their rules require, so all four targets passed.

Sign-off probe
--------------

``signoff run signoff/oitc_slice_eco.toml --only slack,electrical,frozen,goals,equiv -j 4`` with its
own out folder (``build/signoff_probe/slice_eco``)::

    PASS  frozen       6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 188 s
    PASS  slack        36 of 36 items passed, 189 s
    ERROR goals        1 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            error registers: this run measured no figure registers; ...
            error moved_pct: this run measured no figure placed_cells; ...
    figures: period_ns=1.111 setup_slack_ns=0.026732 hold_slack_ns=0.009834

``frozen`` found no change to ports, clock tree, pins, pin order or outline, and it measured 42 cells
added, 1 removed, 0 resized and 0 moved. It raised nothing about the removed INVx4. Of the goals only
``cells_added`` was judged (42, at most 151). The other three need figures that the checks outside
``--only`` measure, so they stayed undecided, and the probe's verdict is SIGNOFF FAIL on that alone.
A second probe, ``--only frozen,placement,size,goals -j 4`` (out folder ``build/eco/work/probe_goals``),
measured those figures and passed every goal (SIGNOFF PARTIAL, 4 passed)::

    die_area_um2/min pass 16702 (at least 16250)
    die_area_um2/max pass 16702 (at most 16900)
    cells_added pass 42 (at most 151)
    registers/min pass 6896 (at least 6896)
    registers/max pass 6896 (at most 6896)
    moved_pct pass 0 (at most 2)

Not checked
-----------

* KLayout's DRC and LVS were not run on the ECO GDS, and the sign-off checks ``routing``, ``antenna``,
  ``drc`` and ``lvs`` were left out of the probe. The router's own count (0 violations) and the antenna
  check of the route stage are the only layout checks of the new cells.
* No simulation of the decal bench ran on the ECO netlist. The decal function of the routed netlist
  rests on the random simulation of the patch and on the equivalence proofs above.
* ``make eco-checks`` was not run, so the top with the revision's slice (its chain balance, drop, scan
  shift and four-state reset) is unchecked.
* Lane 2 has 7.5 ps of setup slack at SS in the flow's timing, the least of any path of the slice.
