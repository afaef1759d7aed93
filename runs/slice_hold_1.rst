Slice hold, run 1
=================

Fifteen builds of the slice to detailed routing, each in a build folder of its own under
``/var/cache``, from release 1.0's flow towards the one that release 1.1 uses. Every build started from
the same RTL, and each changed one thing that the paths of the one before pointed at. Hold cells are
counted by name in each build's routed DEF, and their end points by the loads of each chain's last cell.
The census of the final build (``make census``) gives the figures of release 1.1.

Release 1.0 put 4,954 hold cells into the slice. Before its repair, at FF with the 10 ps margin, the
failing ends were 722 register-file write pins (mean -16.7 ps), 491 scan inputs (at -1 to 0 ps) and 277
flop inputs, 272 of them ``beat`` behind the input ports. The write pins asked for the register files'
50 ps of hold, with their clock 52 ps after the registers that write them::

     117.96 ^ g_lane[1].u_lane.result_list[112]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     185.27 v g_lane[1].u_lane.g_slot[1].u_list.u_macro/wdata_in[48] (fakeregfile_64x64)
     170.20 ^ g_lane[1].u_lane.g_slot[1].u_list.u_macro/wclk (fakeregfile_64x64)
      50.00  222.48   library hold time
     -37.21   slack (VIOLATED)

The path had 871 ps of setup to spare. A scan input had 29 ps of skew from a gated leaf to an ungated
one, where a hop within one leaf keeps about 28 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 6 54 8 32

   * - run
     - change
     - cells
     - result
   * - 0
     - release 1.0
     - 4,954
     - write pins 1,452, scan inputs 1,079
   * - 1
     - register files' buffers moved up the tree to 20 ps ahead of the earliest register; least port delays +20 and -46 ps; delay cells ``HB1xp67`` to ``HB4xp67`` for hold
     - 2,972
     - write pins none; 1,318 cells added on global routes
   * - 2
     - the level nearest the lead; setup repair on global routes limited to failing paths
     - 2,996
     - write pins 426
   * - 3
     - the input registers' clock gate moved up as well
     - --
     - rejected: ``in_valid`` to the gate's enable -103 ps
   * - 4, 5
     - lead 35 ps; least output delay -16 ps; ``HB3xp67`` and ``HB4xp67`` only
     - 3,018
     - read paths -92 ps of hold at SS: buffers on the port's net
   * - 6
     - buffers kept off the port's net
     - 2,425
     - tree 40 ps slower
   * - 7
     - one head for the 16 buffers on the root buffer's output
     - 1,924
     - write pins 171
   * - 8
     - buffers barred while hold is repaired
     - 1,841
     - scan inputs 1,033
   * - 9
     - chains stitched again by clock leaf
     - 1,141
     - scan inputs 24
   * - 10
     - head on the port's net
     - 939
     - setup 4 ps lower: the port's net slowed
   * - 11
     - head beside the root buffer
     - --
     - stitching stopped: a scan input on a gate
   * - 12
     - no timing repair in the tree stage
     - 1,116
     - sign-off +38.9 and +7.7 ps
   * - 13
     - setup repair on global routes for every path again
     - 1,115
     - flow setup +27.0 ps
   * - 14
     - run 13 with the decal revision's ECO
     - --
     - ECO -0.9 ps on the loop
   * - 15
     - ``HB1xp67`` to ``HB4xp67``; 60 ps of setup kept on the insertion registers during repair
     - 1,407
     - sign-off +38.6 and +7.4 ps

Run 1 cut the write pins' cells to none. Hold repair on global routes still added 1,318 cells, as it
added 1,008 in release 1.0, after the setup repair there had sized some 1,700 cells to faster ones.
Limiting that setup repair to the failing paths (run 2) left 1,165 of them and cost 4.8 ps of setup, so
run 13 took it back. Moving the register files' buffers up the tree had two faults. Hung straight on
the root's nets, the sixteen ``BUFx16f`` loaded the trunk and slowed the whole tree by about 40 ps, and
on the port's own net they put the register files 287 ps ahead of the read registers at SS, where the
read data's 196 ps (typical view, 10% derate) no longer covered it::

     240.56 ^ g_lane[3].u_lane.g_slot[1].u_list.u_macro/rclk (fakeregfile_64x64)
     453.32 v g_lane[3].u_lane.read_list_q[68]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     528.05 ^ g_lane[3].u_lane.read_list_q[68]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -92.56   slack (VIOLATED)

One head for the sixteen buffers, beside the root buffer, loads the trunk with one pin and clocks the
register files 0 to 29 ps ahead of the earliest register at FF. The input registers (``beat``) are
clocked 20 ps after the mean because their clock gate's enable comes from ``in_valid`` with 650 ps of
input delay, and moving the gate up the tree broke that enable (run 3). Their hold cells stay.

Stitching again by clock leaf (run 9) took the scan inputs from 1,033 cells to 24, with 331 hops between
leaves where there were 3,240 and the chains' wire length unchanged (16,957 um). It failed once (run
11): the tree stage's setup repair had rebuilt the logic at a chain's register, and a scan input then
hung on a gate. The tree stage now leaves timing repair to the repair stage, after the stitching.

Run 14 took run 13 through the decal revision's ECO, whose extracted layout missed setup by 0.9 ps. A
``HB3xp67`` from hold repair stood at the end of the insertion path and took 61.5 ps of it at SS. Run
15 keeps 60 ps of setup in hand on the insertion registers while the layout is repaired, and lets hold
repair take the smaller delay cells again. Its decal ECO added 43 cells and met the loop with +34.0 ps
in the flow's timing (release 1.0: +7.5 ps).

================================ ============ ============
figure                           release 1.0  run 15
================================ ============ ============
hold cells                       4,954        1,407
setup at SS, sign-off's timing   +37.3 ps     +38.6 ps
hold at FF, sign-off's timing    +9.8 ps      +7.4 ps
insertion loop alone, setup, SS  +75.4 ps     +93.3 ps
into the insertion registers     +74.0 ps     +78.0 ps
decal ECO, loop in the flow      +7.5 ps      +34.0 ps
================================ ============ ============

The sign-off figures of runs 12 and 15 come from ``signoff run --only slack,electrical`` on those
builds. The loop figures come from ``make loop-signoff`` on the flow's extraction, as in Loop
restructurings, run 1. Runs 1 to 14 were not signed off in full.
