Release 1.1, sign-off and checks
=================================

The four levels of release 1.1 were built by ``make slice``, ``make top``, ``make slice-eco`` and
``make top-eco`` from the checkout, and judged by the sign-off command at four threads, each run with
``--record`` and then, where time allowed, with ``--release`` into a folder of its own. Hold census,
run 2 is the census of the same build (``runs/census/release_1.1``).

===================== ========================= ============================================
level                 run                       verdict
===================== ========================= ============================================
``oitc_slice``        Slice sign-off 7          FAIL, ``sdc``: the budget's least output
                                                delay of -16 ps took in the scan outputs in
                                                shift, whose least delay stays 0
``oitc_slice``        Slice sign-off 8          PASS, 28 checks, recorded
``oitc_slice``        Slice sign-off 9          PASS, 29 checks, ``--release``
``oitc_slice_eco``    Decal slice sign-off 5    PASS, 29 checks, recorded
``oitc_slice_eco``    Decal slice sign-off 6    PASS, 30 checks, ``--release``
``oitc_top``          Top sign-off 8            FAIL, ``slack``: hold -1.7 ps at FF in both
                                                modes into ``u_slice1/in_data[176]``
``oitc_top``          Top sign-off 9            FAIL, ``slack``: the same path, -1.0 ps
``oitc_top``          Top sign-off 10           PASS, 30 checks, recorded
``oitc_top_eco``      Decal top sign-off 4      stopped by hand when run 8 failed
``oitc_top_eco``      Decal top sign-off 5      stopped by hand when run 9 failed
``oitc_top_eco``      Decal top sign-off 6      PASS, 31 checks, recorded
===================== ========================= ============================================

Slice sign-off 7 failed one item of ``sdc``::

    fail output_delay/shift: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 2.5] ns against the
    mean clock arrival at SS (min at most -0.016, max at least 0.65)

The sign-off files now give the slices' port budget by mode, with the scan outputs' least delay of 0 in
shift, and run 8 passed on the same layout.

Top sign-off 8 failed on one path::

    fail hold/func/FF: -0.001712 ns (at least 0), u_crossbar.in_data[454]$_DFF_P_/QN to u_slice1/in_data[176]

The flow read that path at +6.7 ps on its final extraction. The slice's timing view now asks for the
hold that its least input delay leaves. The routed ECO was given a margin of 30 ps at FF on every path
into a slice's inputs, and run 9 missed on the same path by 1.0 ps: the margin was taken before the
ECO's slew step, which then sized ``u_crossbar.in_data[454]`` up to ``SDFHx4``. The margin is now taken
after that step, with a routing pass of its own, and put 10 cells on paths into the slices, that path
among them.

From the runs that passed:

========================================== ============= =============
figure                                     slice         decal slice
========================================== ============= =============
setup at SS                                +38.6 ps      +38.6 ps
hold at FF                                 +7.4 ps       +7.4 ps
insertion paths, setup at SS               +93.9 ps      +52.0 ps
clock latency, skew, port skew (SS)        227, 27, 13   227, 27, 13
power at TT, workload run                  87.68 mW      87.68 mW
static drop VDD                            0.52%         0.52%
standard cells, area                       32,613,       32,655,
                                           5,035.0 um2   5,040.4 um2
wire length                                314,731 um    315,290 um
========================================== ============= =============

The decal slice's goals passed with 42 gates and one flop added, one cell removed and none moved, its
``frozen`` check with the one change to the clock tree that the new flop makes. The worst insertion path
of the decal slice, from ``g_lane[0].u_lane.node4[47]`` to ``result_list[175]``, has +52.0 ps at sign-off
(release 1.0: +26.7 ps on lane 2).

The own proofs of the decal revision ran again on the rebuilt netlists: the synthesized and final
netlists with the decal flop held at 0 against the base RTL (equivalent), the same with it at 1 (not
equivalent, as required), the patched RTL against the revision's synthesized and final netlists
(equivalent) and against the base's (not equivalent, as required), and the placed slice and the ECO
slice against their RTL (equivalent). The scan shift of the routed slice passed on all 8 chains and
failed on chain 3 when it was cut. ``make own-checks-slice`` passed: SLVT 0%, utilisation 52.6% placed
and 54.1% final, the chains 861 and 862 registers long at placement and after the second stitching.
CI run 9 passed all 14 steps in 19 minutes.

Top sign-off 10 and Decal top sign-off 6 passed on the top of commit 3b0c665: setup +28.2 ps at SS
(release 1.0: +36.3 ps), hold +10.4 ps at FF, port skew ``clk`` 47.4 ps of 55.6, static drop 0.86%,
power 374.17 mW (374.19 mW with the revision's slices), 130,287 cells in all levels (130,331). The
setup is more than 2 ps below release 1.0's and stands in ``signoff/pending``. The tops' release runs
were not made.

``make flat-timing`` on these runs' parasitics (both modes, SS and FF, all four slices) gave setup
+23.5 ps at SS, hold +10.4 ps at FF and +13.7 ps across the boundary, and failed its new boundary
check in both hold sessions::

    func   ff     hold       10.4     10.4     13.1      13.7             0        8  FAIL u_slice1/in_data[233]
      changes 5.8 ps after the mean register clock, before the slice's 20 ps
    u_slice1: mean register clock 349.0 ps, earliest input +5.8 ps (u_slice1/in_data[233]),
      outputs held to +2.9 ps (u_slice1/drain_data[6])

The outputs' budget (held to +16 ps) holds in all four placements. The slice's least input delay of
+20 ps, taken from release 1.0's top, does not hold in ``u_slice1``'s placement, where the slice's own
hold margin still leaves +13.7 ps; it stands in ``signoff/pending``. The bad inputs of the boundary
check (``make flat-timing-bad``) and flat timing of the decal revision were not run.

The tops of commit 4deef64
--------------------------

Top hold, run 2 rebuilt the top for its setup, its hold cells and the slices' least input delay (build
J). The slices stayed as they were, and their runs above stand. These runs used seven and six threads,
side by side:

===================== ========================= ============================================
level                 run                       verdict
===================== ========================= ============================================
``oitc_top``          Top sign-off 11           FAIL, ``electrical`` (build H): a slice-input
                                                hold cell drove ``u_slice2/in_data[126]`` at
                                                322 ps against 297.5 ps; stopped
``oitc_top_eco``      Decal top sign-off 7      stopped with run 11
``oitc_top``          Top sign-off 12           stopped once its parasitics were written
                                                (build I); flat timing on them failed the
                                                slices' least input delay in ``u_slice1``
``oitc_top_eco``      Decal top sign-off 8      stopped with run 12
``oitc_top``          Top sign-off 13           PASS, 30 checks, recorded
``oitc_top_eco``      Decal top sign-off 9      PASS, 31 checks, recorded
``oitc_top``          Top sign-off 14           PASS, 31 checks, ``--release``
``oitc_top_eco``      Decal top sign-off 10     PASS, 32 checks, ``--release``
===================== ========================= ============================================

Between builds, ``signoff run --only slack,electrical`` checked builds I and J in about two minutes each,
each into a folder of its own. Build J's passed, at setup +52.7 ps and hold +7.3 ps.

Top sign-off 13 and Decal top sign-off 9 gave these figures:

- setup +52.7 ps at SS (release 1.0: +36.3 ps);
- hold +7.3 ps at FF;
- port skew ``clk`` 47.8 ps of 55.6, clock skew 91.1 ps;
- static drop 0.86%;
- power 374.10 mW (374.12 mW with the revision's slices);
- standard cells 31,579, 4,784.7 um2, wire 479,643 um;
- 130,287 cells in all levels.

The census of run 3 counted 3,185 hold cells, those of hold repair, against the target of 3,879
(Hold census, run 3). ``signoff/pending`` was empty, and the release runs were made with it so. That
count left out the routed ECO's own hold cells, 860 ``port_hold`` and 123 ``slice_hold``. Counted with
them, the top holds 4,168 hold cells against at most 4,066, half of release 1.0's 8,133, and misses its
target by 102 in both revisions (Hold census, run 4). The miss now stands in ``signoff/pending``.

Flat timing, run 4 is ``make flat-timing`` on the parasitics of Top sign-off 13 and Slice sign-off 8.
Flat timing, run 5 is ``make flat-timing-eco`` on Decal top sign-off 9 and Decal slice sign-off 5.
Both passed in both modes, at SS and FF, with all four slices::

    func   ss     setup      37.7     47.7     37.7     102.2             0        7  pass
    func   ff     hold        7.3      7.3     13.1      20.5             0        7  pass
    u_slice0: mean register clock 366.4 ps, earliest input +40.1 ps (u_slice0/drain_credit), outputs held to -46.7 ps
    u_slice1: mean register clock 350.8 ps, earliest input +23.3 ps (u_slice1/in_data[187]), outputs held to +4.2 ps
    u_slice2: mean register clock 359.6 ps, earliest input +27.2 ps (u_slice2/in_data[54]), outputs held to -12.9 ps
    u_slice3: mean register clock 362.7 ps, earliest input +39.1 ps (u_slice3/in_data[7]), outputs held to -30.5 ps

(The decal revision: the same to 0.1 ps; crossings +102.3 ps and +20.5 ps.) Each slice's inputs change
at least 3.3 ps after the least input delay of +20 ps, and the outputs hold within the -16 ps budget.

``make flat-timing-bad`` failed both bad inputs, as it must. It was run here for the first time:

- the run with the core clock cut to 70%, at -295.6 ps;
- the hold session against least delays 100 ps later, on every slice's input and output.

``make own-checks``, ``make own-checks-bad`` and ``make eco-checks`` passed on these layouts:

- SLVT 0% of the top's 31,579 cells;
- the top's chains 4,281 and 4,282 long (0.02%), and the revision's 4,281 to 4,286 (0.12%);
- the drop of both levels added, VDD 1.376% and VSS 1.230%;
- the false paths' hold check in both modes;
- the decal slice's checks as before.

Scan shift ran on every chain of the routed top and of the revision's top: 8 of 8 passed, and a cut
chain failed. The routing check passed as well (``make congestion`` and ``congestion-bad``). The reset
simulation of the revision passed, as did ``frozen-top-eco`` and its bad input. ``make hold-targets``
passed at all four levels on the count of hold repair alone, and ``make census-bad`` failed on both bad
inputs, as it must.

The check lines of the recorded runs 13 and 9 are in ``runs/signoff/record_1.1``. Those of the release
runs 14 and 10 are in ``runs/signoff``.

First, ``make slice top slice-eco top-eco`` alone ran in a clean clone of commit b68e809, with a build
folder of its own under ``/var/cache``, at the default four threads. It took 14 minutes, while a CI run shared the machine.
The layouts were equal to those that were signed off:

- the final DEFs of the slice, the top and the decal slice were equal byte for byte, as were the top's
  netlist and SPEF, its ECO report and the slice's clock file;
- the GDS of the slice, the top and the decal top were equal cell for cell (``flow/compare_gds.py``).
  Their files differ in the time stamps that the stream writer puts in.

``make signoff`` from a clean clone of commit 6b1ed5b then ran whole (Make sign-off, run 3): all four
levels built, SIGNOFF PASS at each with every ``record`` check passing, the own checks of both revisions
and the hold targets passed, exit status 0 after 203 minutes, and the build equal to the checkout's.
The hold targets then counted hold repair's cells alone. With every hold step counted, the tops miss
theirs (Hold census, run 4), so ``make signoff`` now ends with an error at ``make hold-targets``.

Port skew of ``clk``
--------------------

Sign-off's clock check holds every register on a port path to within 5% of the period (55.6 ps) of
the mean clock arrival of all the top's ``clk`` registers, at each corner. Each arrival is midway
between the early and the late latency. The figure rose from 37.1 ps in release 1.0 to 47.8 ps in
release 1.1, set at SS in both releases by the same register, the earliest of the port group::

    release 1.0, Top sign-off 6
    port_skew/func/SS/clk : 0.037069 ns (at most 0.05555), u_intake.g_link[0].u_buffer.u_skid.q[33]$_DFF_P_/CLK at 0.576, mean 0.6131; 0 of 2237 port registers over
    release 1.1, Top sign-off 13
    port_skew/func/SS/clk : 0.047761 ns (at most 0.05555), u_intake.g_link[0].u_buffer.u_skid.q[33]$_DFF_P_/CLK at 0.5086, mean 0.5563; 0 of 2237 port registers over

The top's tree has three heads for ``clk``. The port head drives the 2,237 port registers, the gate
head the clock gates of 2,288 other registers, and the register head the remaining 1,609. The flow
balances the three groups and the slices' registers with delay cells in front of the heads, round by
round, and keeps the port group 50 ps ahead (``clock_balance_all`` in ``flow/top/clock_tree.tcl``). The
skew is the port group's lead on the mean of all 6,134 registers plus the earliest port register's
distance below the port group's own mean.

Sign-off's timing folder of release 1.0 was not kept. The arrival at every ``clk`` register was
therefore measured again, in a place-and-route session of its own that reads each release's final
database, sign-off's SS views and the functional constraints. Release 1.0 was read with the flow's
own parasitics, and release 1.1 with the flow's and with sign-off's. On sign-off's parasitics the
session gives sign-off's figure (47.7 ps, ``q[33]`` at 508.6 ps, mean 556.3 ps), and the flow's
parasitics read 2 to 3 ps low in both releases:

============================================== ============== ============== ==============
SS, midway latency                             1.0, flow      1.1, flow      1.1, sign-off
============================================== ============== ============== ==============
mean of all 6,134 registers                    610.8 ps       548.5 ps       556.3 ps
port group (2,237), mean                       588.7 ps       514.3 ps       519.7 ps
gated group (2,288), mean                      615.8 ps       572.7 ps       582.4 ps
register group (1,609), mean                   634.5 ps       561.7 ps       570.1 ps
port group's lead on the mean of all           22.1 ps        34.2 ps        36.6 ps
earliest port register below the port mean     11.6 ps        11.6 ps        11.1 ps
port skew                                      33.7 ps        45.8 ps        47.7 ps
delay cells in front of the gate, port and     6, 7, 8        4, 4, 5        4, 4, 5
register heads
gate head's output less the port head's        -15.4 ps       +14.4 ps       +15.0 ps
============================================== ============== ============== ==============

The whole rise is in the port group's lead on the mean. The spread inside the port group did not move,
and neither did the tree below the heads. Every port register hangs on the same leaf buffer as in
release 1.0, 1,881 of the 2,237 on leaves at the same place, and the latency below the port head
changed by -4.7 to +0.3 ps. The latency below the gate head is unchanged on the mean, and that below
the register head fell by 4.5 ps. The hold cells, fewer and placed differently in release 1.1, did not
move the port registers' clocks.

What moved is the balance of the groups. In release 1.0 the gate head had one delay cell fewer than
the port head, and in release 1.1 it has as many. The gated group now arrives 58.4 ps after the port
group, against 27.1 ps in release 1.0 (flow parasitics). Because the gated group holds 37% of the
registers, those 31.3 ps put the mean of all registers 11.7 ps later against the port group, nearly
all of the rise of 12.1 ps on the flow's parasitics. The global-route stage's log of release 1.1 shows the round that did it::

    clock: group arrivals register=645.4 gated=638.4 port=644.7 slices=657.8
    clock: group arrivals register=645.4 gated=663.2 port=644.7 slices=657.8
    clock: group arrivals register=645.4 gated=663.2 port=669.6 slices=657.8

(the port group's figure includes its 50 ps lead). The gated group was the earliest and took a delay
cell, which narrowed the spread of the four groups from 19.4 ps to 18.5 ps and so was kept, although it
put the gated group about 18 ps behind the port and register groups. The next cell, on the port head,
widened the spread and was taken out, and balancing stopped. The spread counts the slices' group,
whose figure is its pins' arrival plus the slice's own insertion. That insertion fell from 229.6 ps to
182.5 ps with release 1.1's slice clock tree, so the heads carry 13 delay cells instead of 21, and the
rounds ended in a different place. Release 1.0's stage logs were not kept, so its rounds were not
compared. Its final DEF shows one cell of the global-route stage in front of each of the three heads.

Without that one cell the gated group would arrive about 25 ps sooner and the skew would be about
9 ps smaller (2,288 of 6,134 registers). This was worked out from the table and not measured. The
sign-off command itself was not run again for this comparison, and no layout was changed.

