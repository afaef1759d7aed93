Four-slot top routing, run 1
============================

Ten builds of ``oitc4_top`` by ``make SLOTS=4 top`` from the rebuilt four-slot slice (top share of each
slice port path 671 ps, least input and output delays 20 and -16 ps), in the level's own build folder,
one at a time at four threads. Build J was first made up to its final database (``make SLOTS=4
build/oitc4_top/final/final.odb``) and then taken through GDS and views by ``make SLOTS=4 top``.
The goals were the flow's timing with margin, the ``clk`` port skew at or below release 1.0's 37.1 ps,
and at most 4,066 hold cells of every step.

Setup at SS, hold at FF and the slew and load count are the flow's own, on extracted wires after the
routed ECO. Hold cells are counted by the stage reports: *kept* is hold repair's ``hold<N>`` cells left
after the recovery on global routes, and *port*, *slice* and *end* are the routed ECO's. The port skew is
sign-off's measure taken on each final database in a place-and-route session of its own, with the
flow's extraction and the functional constraints at SS: the largest distance of a port register's
clock, midway between early and late, from the mean of all 6,134 ``clk`` registers of the top. On
release 1.1 the flow's extraction read this 2 to 3 ps low against sign-off's (Release 1.1, sign-off and
checks, section Port skew of ``clk``).

Router violations beside fifo0
------------------------------

The rebuilt slice is 0.162 um wider, so the centre column's west edge moved east and fifo0, placed one
halo from it on a site, moved with it. Build A ended detailed routing with 314 violations, and the routed
ECO with 334, all on M4 at fifo0's pins, and the views stage stopped on 12 of them
(``RCX-0577 12 faults of the layout``)::

    violation type: Corner Spacing
        srcs: net:_07042_ net:VDD
        bbox = (322.4300, 15.4800) - (322.4530, 15.5040) on Layer M4

The register file's M4 supply rails end 24 nm inside its pins, and a via on an M3 or M5 track that
crosses the pins comes within the spacing of those ends. The placements that routed clean (release
1.1's fifo0, the first four-slot floorplan and every east-side SRAM) have no M3 track across their pins,
and all but release 1.1's fifo0 none on M5 either. With ``--tracks`` the floorplan moves each SRAM by
sites away from its slice until no M3 or M5 track crosses its pins: fifo0 went from 314.118 to 314.388
um. Build B held it to M3 alone (314.172 um) and left 472 violations at the same rail ends. From build C
no router violation remained. The three-slot floorplan passes no ``--tracks`` and is unchanged.

Port skew of ``clk``
--------------------

In build A the port registers were clocked from 555 to 612 ps against a mean of 606 ps (port skew 50.7
ps). The port group as a whole led the mean by only 15.4 ps. The spread came from its eight clock gates,
whose registers' means lay between 571.8 and 606.6 ps, and the earliest, link 3's skid buffer, set the
skew.

The tree's leaf balancing for the port registers never worked: its pins included the port clock
gates' own clock pins, some 200 ps ahead of any register, so the spread never narrowed and the first
round's cells went out again (release 1.1's log shows the same, ``87 port leaves, spread 207.8 ps``).
Builds B and C balanced the registers' pins alone, after placement and again on global routes. The
leaf spread fell from 47.5 to 22.7 ps, but 526 delay cells went below the gates, the groups' balance
then moved every other group later, and setup fell to -38 ps on the residency's paths into the head
buffers' clock-gate enables, whose gate pins the leaf cells do not delay. The port skew stayed at 48.5
ps, so this was dropped.

From build D, no port register may be clocked more than ``TOP_CTS_PORT_SKEW`` (34 ps of late arrival
at SS, about 32 ps midway) before the mean of all the top's registers. Each port clock gate, or leaf of
ungated port registers, whose earliest register comes sooner gets delay cells in front of its clock
pin. The mean moves with them, so the floor is taken from the mean that the cells will give (from build
H). The step ran in the routed ECO (builds D to H), after placement too (build I), and on global routes
before hold repair and the recovery (builds I and J). Build E also raised the port advance from 50 to 75
ps, which put the port group further ahead only for the floor to pull it back, and cost setup.

Hold margins at the ports
-------------------------

The routed ECO holds every path from an input port to 35 ps at FF, and the recovery on global routes
keeps the same. With the port registers held near the mean, those margins asked for 1,274 port cells
from the ECO in build D (4,821 hold cells in all). The margin came from two kinds of port path that
sign-off's extraction reads below the flow's. On release 1.1's top (the layout of Top sign-off 13), the
hold slack of every port path was read at FF, one corner loaded, once with the flow's extraction and
once with sign-off's FF parasitics. The second session reproduces sign-off's worst hold, +7.34 ps:

=============================================== ====== ===================================
ends of port paths                              count  sign-off less flow, hold at FF
=============================================== ====== ===================================
intake registers and clock gates (``clk``)      2,240  -2.4 to +1.9 ps, mean 0.0 ps
core reset register (``clk``)                   1      -2.5 ps
drain channels and L2 reset (``l2_clk``)        19     -21.0 to -25.8 ps
slice scan inputs                               8      -14.2 to -16.5 ps
=============================================== ====== ===================================

So from build F the paths from ``clk``'s ports into the top's own registers keep
``TOP_ECO_PORT_REGISTER_HOLD_MARGIN`` (10 ps) at FF, on global routes and after routing, and the
others keep 35 ps in the routed ECO as before. The ECO's port step then lists every port path under 35
ps (it had stopped at 1,000) and mends those under their own margin.

Hold census
-----------

``make SLOTS=4 census CENSUS_LEVEL=oitc4_top`` failed on build F with three problems:

- the recovery took out 1,294 cells one at a time, and the tool stops logging removals after 1,000
  (``message limit (1000) reached``), so the census could neither read that line nor account for 1,038
  cells;
- the tree builder had taken two ``HB3xp67`` delay cells for clock buffers
  (``clkbuf_1_0_0_clk_port_head_net``, ``clkbuf_2_0__f__07158_``), cells of no known hold step.

From build G the delay cells are barred while the tree is built (``TOP_CTS_BARRED_CELLS``), and the
recovery takes out cells that drive only the ends of paths 100 at a time (``TOP_ROUTE_HOLD_RECOVERY_BATCH``).
No path runs through two such cells, so each keeps the decision that it had alone. Build J's global-route
log holds 115 removal lines.

Builds
------

===== ========================================== ===== ==== ===== ===== ===== === ===== ==== ==== === =====
build change                                     setup hold kept  port  slice end all   skew slew DRC clk
===== ========================================== ===== ==== ===== ===== ===== === ===== ==== ==== === =====
A     rebuilt slice, flow unchanged              +52   +5   3,401 740   13    16  4,170 50.7 0    314 652.6
B     fifo0 off M3 tracks, port leaves balanced  -20   +5   2,948 1,685 97    15  4,745 47.5 1    472 662.5
C     fifo0 off M3 and M5 tracks                 -38   +5   3,121 1,004 13    17  4,155 48.5 0    0   688.7
D     C without leaf balancing, floor in the ECO +37   +5   3,475 1,274 64    8   4,821 32.5 0    0   669.1
E     D, port advance 75 ps                      -25   +6   3,522 1,332 100   9   4,963 38.5 0    0   641.6
F     D, port register margin 10 ps              +36   +5   2,371 1,234 59    10  3,674 33.0 0    0   668.6
G     F, delay cells barred in the tree, batches +7    +5   3,118 35    67    4   3,224 27.7 0    0   673.4
H     G, floor from the predicted mean           +4    +5   3,118 37    66    4   3,225 25.9 0    0   676.4
I     H, floor after placement and on routes     +43   +5   2,932 1,146 107   7   4,192 29.5 9    0   686.1
J     I without the floor after placement        +44   +5   2,723 8     88    3   2,822 27.6 0    0   674.1
===== ========================================== ===== ==== ===== ===== ===== === ===== ==== ==== === =====

*setup* and *hold* are the flow's worst at SS and FF, in ps. *kept*, *port*, *slice* and *end* are the
hold cells of each step and *all* their sum. *skew* is the port skew in ps as described above. *slew*
counts slew and load misses in the final report, and *DRC* the router's violations after detailed
routing (334 and 599 after the routed ECO in A and B). *clk* is the mean late arrival at SS of the top's
``clk`` registers in the final report, in ps. The slice's own insertion in its slow view is 189.2 to
189.4 ps in every build.

Notes on the builds:

- **B and C.** The leaf cells put the port group later, and the group balance then delayed the other
  heads to keep it 50 ps ahead, so the whole tree came later (688.7 ps in C).
- **D.** The floor in the ECO came after hold repair and the recovery, so the port paths behind its 18
  gate delays, of 25 to 40 ps each, were mended there, with the 35 ps margin: 1,274 port cells.
- **E.** The floor pulled the port group back to where it had been and overshot. Setup fell on paths
  launched by the delayed port registers.
- **G.** Barring the delay cells changed the tree, and hold repair after it put in 3,162 cells where F's
  had put in 3,683. The floor took 38 cells in three rounds and still overshot, which left setup at +7
  ps, on a path from ``u_intake.g_link[2].u_buffer.u_head.q[272]`` (its gate three cells later) through an
  ``HB4xp67`` of hold repair.
- **I.** The floor after placement was undone by the group balance on global routes, which added cells
  to the other heads to keep the port group's lead, and hold repair at the tree mended the port paths
  for clocks that did not last: 1,146 port cells came back in the ECO.
- **J.** On global routes the floor comes before repair and the recovery, which now see the port clocks
  that remain. The ECO added one gate delay and 8 port cells.

Build J is kept
---------------

Build J was made again by ``make SLOTS=4 top`` from the final scripts, whose later edits touched
comments alone. Every stage report came out equal to build J's, and the floorplan check passed 59 of
59 (die 704.214 x 176.040 um, channels 7.722 um, centre column 80.298 um). Against the goals:

=================================== ======================== ==============================================
goal                                limit                    build J
=================================== ======================== ==============================================
setup at SS, flow                   positive, with margin    +44 ps (sign-off: +53.8 ps)
hold at FF, flow                    positive                 +5 ps (sign-off: +5.0 ps)
slew, load and fanout, flow         none                     none (sign-off ``electrical`` passed)
``clk`` port skew at SS             37.1 ps (release 1.0)    27.6 ps, 30.2 ps on sign-off's parasitics
hold cells of every step            4,066                    2,856 (census)
=================================== ======================== ==============================================

``make SLOTS=4 census CENSUS_LEVEL=oitc4_top`` passed (``census: PASS, the hold cells found agree with
the repair logs and the stage reports``)::

    hold cells of every step                   2856     254.9
      hold* (hold repair)                      2757     246.2
      port_hold* (routed ECO, port margin)        8       0.7
      slice_hold* (routed ECO, slice inputs)     88       7.7
      end_hold* (routed ECO, other ends)          3       0.3

The census counts 34 more ``hold<N>`` cells than the recovery's 2,723, the buffers that repair named
alike and the recovery leaves in. The port floor holds 38 delay cells in the ``clk`` tree (37 on global
routes, one in the ECO). These are clock cells, which the census does not count. The port registers are
clocked from 598.3 to 652.8 ps midway at SS against a mean of 625.9 ps, so the skew is now set on both
sides (-27.6 and +26.9 ps). The mean late arrival of the top's registers rose from 652.6 ps in build A
to 674.1 ps, and the slice pins from 492.1 to 506.7 ps, against the slice's own insertion of 189.2 ps.

Sign-off's quick checks ran on build J (``signoff run signoff/oitc4_top.toml --only
slack,electrical,clocks -j 4``, into a scratch folder, after the slice's sign-off report was written).
``slack`` passed 36 of 36 items and ``electrical`` 13 of 13. ``clocks`` gave no verdict: after 49
minutes its functional SS session was still writing its audit, about half as far as release 1.1's, and
the run was stopped. Sign-off's own port skew is therefore not known. On the SS parasitics of that run,
read in the session that measures the port skew above, build J's is 30.2 ps (``u_intake.g_link[3].u_buffer.u_skid.q[56]``
at 601.1 ps against a mean of 631.3 ps), 2.6 ps above the flow's extraction.

Setup is +53.8 ps at SS and hold +5.0 ps at FF in the functional mode, on a scan hop
(``u_intake.g_link[2].u_buffer.u_skid.q[8]`` to ``q[179]``). The closest slew is
``u_slice2/in_data[125]`` at 279.1 ps against 299.0 ps.

The port margins were checked again on build J, with the flow's extraction and with the FF
parasitics of that sign-off run, in the same sessions as on release 1.1. The session on sign-off's
parasitics reads the worst hold as sign-off does (+4.98 ps):

=============================================== ====== ====================== =====================
ends of port paths                              count  sign-off less flow     least hold, sign-off
=============================================== ====== ====================== =====================
intake registers and clock gates (``clk``)      2,240  -3.3 to +2.6 ps        +8.8 ps
core reset register (``clk``)                   1      -3.3 ps                +48.4 ps
drain channels and L2 reset (``l2_clk``)        19     -8.2 to -1.5 ps        +31.9 ps
slice scan inputs                               8      -17.3 to -14.5 ps      +17.5 ps
=============================================== ====== ====================== =====================

The three-slot top is untouched by these changes. ``make -n -B top`` at three slots prints the same 227
lines as before, as do ``make -n -B`` of ``top-eco``, ``hold-targets`` and ``flat-timing``. A three-slot top
built with the final scripts into a scratch build folder, from release 1.1's slice, came out with a
final DEF, an ECO report and a final report equal byte for byte to release 1.1's.

Not checked
-----------

- The calibration of the port margins rests on release 1.1's layout, not on a four-slot one.
- The recovery's batches assume that taking a cell out changes no other cell's path; it does change its
  driver's load, which was not measured.
- Sign-off's ``clocks`` check did not finish, so neither its port skew of ``clk`` nor its clock slew
  and ``l2_clk`` figures were read. The ``l2_clk`` port skew was not followed in the builds either.
- Only ``slack``, ``electrical`` and ``clocks`` were run. No whole sign-off, flat timing, census of the
  decal revision or boundary budget was run on build J.
- The floor and the port register margin were tried at one value each (34 and 10 ps).
