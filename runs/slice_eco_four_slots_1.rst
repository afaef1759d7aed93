Decal revision at four slots: slice ECO, run 1
==============================================

The four-slot decal slice (``oitc4_slice_eco``) is made by the inverted-direction patch of
``flow/eco/patch.py --method flip`` on the routed four-slot base (``build/oitc4_slice/final``, setup
40.1 ps at SS and hold 13.1 ps at FF in the flow's timing). The base was read and not written. The runs
were made on commit 4bb705e with the files of ``flow/eco/`` and ``flow/eco.mk`` of this record, with the
router and the equivalence checker at 4 threads.

What failed
-----------

With the list size passed to the patch (``--slots 4``), the flip patch corrected slots 0 to 2 of lane 0
and stopped::

    eco patch: lane 0 slot 3: no candidate cut takes the XOR: 128 of 320 ends wrong with , ...;
    64 of 320 ends wrong with _22796_ ...

Cause
-----

The count above slot 3 is ``count[2]`` alone. Synthesis folded it into the compare select of the last
slot (the OA331 ``_45592_`` takes the muxed ``count[2]``, ``_15108_``, as its C1 input), so no routed net
holds the first-above term of slot 3. Its candidate was empty, which gave the first message above. At
three slots the count above the last slot is ``count[2] | (count[0] & count[1])``, which synthesis
keeps apart, so every lane has a first-above net for slot 2.

The keep of slot 3 exists, inverted, as ``_22796_`` (an OA21 with active4), and its XOR put the evicted
ends right. The 64 ends still wrong were slot 3 of the list (``result_list[192]`` to ``[255]``). Their
selects take the complement of slot 2's first-above term, not slot 2's keep, in three gates: the OR2
``_45591_`` (its output ``_22544_`` feeds the OR2 ``_45848_`` with keep[3] and the AND3 ``_45844_``) and
the OA211 ``remap6414``, which takes the OR2's two terms directly. Slot 2 had been corrected on its keep
(``_22546_``, an OAI21 of the same two terms and active4), which none of these gates reads. The
reconnection step only moved such terms to the corrected net itself, in its own polarity, and here the
gates need its complement.

Lane 3 showed the same pattern one slot earlier once lane 0 passed. Slot 1 was corrected on its two keep
nets, while the OR3 ``_49080_`` of slot 2 takes the complement of slot 1's first-above term
(``_25985_``). The build step then found no routed net for ``count[0]`` and ``count[1]``, which the count
above slot 2 needs, in any lane (only the three muxed count bits are routed nets at four slots).

Fix
---

``flow/eco/flip.py`` has three new rules, each tried only after the existing ones fail, so a select
that those close keeps its cut:

* Reconnection through an inverter. Where a gate takes all the terms of a corrected net, the terms may
  also move to the output of an inverter that the corrected net drives already (the one with the
  fewest loads). This gives the complement and needs no cell. Lane 0 slot 3 moved ``_45591_`` A and B
  and ``remap6414`` A1 and A2 to ``net5694`` (the output of ``rebuffer5929``, not keep[2]).
* Another cut for an earlier slot. When no candidate and no reconnection corrects a slot, each earlier
  slot of the lane may take another of its own cuts (first above, keep, or both) together with one of
  this slot's own. Lane 3 slot 2 took ``_25985_`` (first above of slot 1), ``_25986_`` (keep of slot 1)
  and ``_26027_`` (first above of slot 2) in place of slot 1's two keep nets.
* The count above a slot from one new gate. Where no OR of up to three routed nets gives it, an AND2,
  AO21 or AO211 of the routed count pieces makes it, shared by every correction of that slot. Slot 2
  of each lane takes one AO21x1 (``count[0]`` and ``count[1]``, or ``count[2]``).

Empty candidates are no longer tried. A select that no candidate corrects is still refused. To see
this, the four-slot synthesis was copied and the D input of ``g_lane[0].u_lane.evicted[0]`` was given
an XNOR with the decal flop's QN, which inverts that bit while decal is set. The changed script stopped
on that copy::

    eco patch: lane 0 slot 3: no candidate cut takes the XOR: 65 of 320 ends wrong with _22796_, ...

Patch
-----

From ``build/oitc4_slice_eco/patch/summary.txt``::

    lane 0 slot 3: remap6414 A1 moved to net5694
    lane 0 slot 3: XOR on _22796_ (keep of slot 3)
    lane 3 slot 2: XOR on _25985_ (first above of slot 1) _25986_ (keep of slot 1) _26027_ (first above of slot 2)
    lane 0 slot 2: count above the slot by AO21x1 of _15105_ _15106_ _15108_
    endpoints compared with the new register free: 10872, all equal, 1281 of them differ from the new register at 0

The direction buffer ``rebuffer2343`` (BUFx3) became an XNOR with decal, and 7 more insertion loads of
the direction moved to two XNORs of their own. The lanes took 19 XORs in all, four in lane 0 and five in each
other lane.

=====================  =====  ==============================================================
Cell                   Count  Use
=====================  =====  ==============================================================
SDFHx1                 1      the decal flop (``mode[1]``)
AO33x2                 1      its D logic, copied from the new synthesis
INVx1                  4      two in the D logic, the chain hop, and active4 of lane 1
BUFx4f                 1      decal buffer beside the flop
INVx2                  4      one decal inverter a lane
XNOR2x2                3      direction with decal
XOR2x2                 19     select corrections
OA31x2, OA21x2         4, 3   decal and the count above slots 0 and 1
OA211x2, AND3x1        2, 6   the same with active4, for keep corrections
AND2x2                 3      decal and the count above slot 2
AO21x1                 4      the count above slot 2
=====================  =====  ==============================================================

That is 55 cells added (1 flop and 54 gates), and the BUFx3 ``rebuffer2343`` removed.

Results
-------

``make SLOTS=4 slice-eco`` ran the patch, the route, the final database, the GDS, the four views and
the chain report. From the route report::

    cells added 55, removed 1, moved 0
    fillers removed 19657, nets emptied 0, nets routed anew 104
    router violations 0, antenna violations 0

``make SLOTS=4 eco-report`` ended with ``result: layout checks met`` and ``loop check: met, 10 checks
read``. The base's loop figures were taken by the same timing script on the base database.

=============================================  ===================  ===============================
Goal                                           Limit                ECO run 1
=============================================  ===================  ===============================
cells added                                    150 gates, 1 flop    54 gates, 1 flop (SDFHx1)
instances moved                                2 %                  0 (0.000 %), 0 resized
clock tree and fixed cells changed             none                 none
outline and pins                               unchanged            unchanged
new flop's clock net                           an existing leaf     ``clknet_leaf_19_clk``, as
                                                                    ``mode[0]``
new flop's chain                               an existing chain    chain 4, register 101, behind
                                                                    ``mode[0]``
chain lengths                                  within 5 %           991 to 992, within 0.05 %
loop setup at SS                               positive             18.0 ps (lane 0)
=============================================  ===================  ===============================

======  ===============  ===============  ==============  ==============
Lane    setup SS, base   setup SS, ECO    hold FF, base   hold FF, ECO
======  ===============  ===============  ==============  ==============
0       111.9 ps         18.0 ps          27.4 ps         27.4 ps
1       106.2 ps         40.0 ps          24.9 ps         25.2 ps
2       110.5 ps         72.7 ps          30.7 ps         30.7 ps
3       106.1 ps         68.1 ps          31.2 ps         31.1 ps
======  ===============  ===============  ==============  ==============

The whole slice went from 40.1 ps to 18.0 ps of setup slack at SS and kept 13.1 ps of hold slack at
FF. Its worst path is now lane 0's, from ``node4[41]`` through the slot 2 compare, the keep gate
``remap6413``, its new XOR, the INVx1 ``rebuffer5929``, the reconnected OR2 ``_45591_`` and the OR2
``_45848_`` into ``result_list[223]``. In the base ``_45591_`` took the two terms directly. The XOR
takes 42.6 ps, the inverter 40.4 ps and the OR2 58.5 ps on this path. In shift mode the new flop meets
hold at FF by 28.9 ps into its scan input and 34.5 ps out of it.

``make SLOTS=4 eco-loop-check-cut`` (work folder ``build/eco4_work/work``) timed the same layout at
778 ps and failed as required, with the lanes between -260.3 and -315.0 ps. ``make SLOTS=4
scan-shift-slice-eco`` shifted 1,248 bits through each chain of the ECO netlist (8 of 8 chains pass),
and ``scan-shift-slice-eco-cut`` failed on chain 3 alone, as required.

Equivalence
-----------

The four-slot ECO's equivalence settings lacked the define, so the reference would have been read at
three slots. ``flow/eco.mk`` now adds ``defines=OITC_NODE_SLOTS=4`` at four slots, and the three-slot
settings expand as before. ``make SLOTS=4 equiv-eco`` proved the netlist of the ECO database equal to
the patched RTL with ``scan_en`` at 0 (verdict equivalent, exit 0). ``make SLOTS=4 equiv-eco-bad`` (work
folder ``build/eco4_work/work``) ran the same job on the routed base netlist and failed as required
(verdict not equivalent, exit 1, with 1,280 compare points on registers without a partner).

Three slots
-----------

The three-slot patch was made again in a scratch folder (``build/eco4_work/three_v2``) from the same
inputs that ``build/oitc_slice_eco/patch`` used: the patched synthesis
``build/oitc_slice_eco/synth/synth.v`` and the three-slot base, read only. Its ``patch.txt`` and
``summary.txt`` are byte for byte those of ``build/oitc_slice_eco/patch``. The script of commit 4bb705e
gave the same two files from the same inputs. The patch was run with the script directly, with the
arguments of ``make eco-patch``, so that the three-slot synthesis was not run again.

Not checked
-----------

* The decal slice's sign-off was not run. KLayout's DRC and LVS were not run on its GDS. The router's
  count (0 violations) and the antenna check of the route stage are the only layout checks of the new
  cells.
* No simulation of the decal bench ran on the ECO netlist. Its function rests on the random simulation
  of the patch (2,048 words) and on the equivalence proof above.
* The top with the four-slot decal slice (``make SLOTS=4 eco-checks`` and the top's targets) was not run.
* Lane 0 keeps 18.0 ps of setup at SS in the flow's timing, 22.1 ps less than the base slice's worst
  path. An XOR on ``_22544_`` with ``remap6414`` moved to it would leave out the keep gate and the
  inverter on that path, but this cut was not tried.
