Hold census, runs 1 and 2
=========================

``make census`` on release 1.0's final slice and top, the build of commit d2b36b2 that Make sign-off,
run 2 reproduced byte for byte. The census reads the final database with the level's own FF parasitics
and functional constraints, counts the cells named ``hold*``, joins them into chains (a run of hold
cells each driving the next as its only load), classifies each chain by its last cell's loads and by
the start and clock skew of the worst hold path through it, and maps each cell to the repair call of the
flow's logs that added it, by its number. Each census took 4 to 7 seconds. The full reports are in
``runs/census/`` (written by ``checks/hold_census.py`` before its first line named the script).

=========================== ==================== ======================
figure                      ``oitc_slice``       ``oitc_top``
=========================== ==================== ======================
hold cells                  4,954                7,758
chains                      2,487                4,637
hold cell area              406.8 um2            544.7 um2
standard cells              36,292, 5,349.1 um2  34,150, 4,874.6 um2
routed ECO's port margin    --                   375 ``port_hold`` cells
=========================== ==================== ======================

The top's line of standard cells in its report counted the fill and decap cells, because the census
matched the flow's patterns of physical cells (``DECAP*``, ``FILLER*``) as names. The script was mended,
and its session's dump of the same database gives the top 34,150 standard cells of 4,874.6 um2, which
the table shows. The slice's physical cells are named in full, so its line stands. The ``port_hold``
cells are not named ``hold*`` and are listed apart.

Where the chains end and start, in cells:

============================= ========= ============================= ========
slice, end                    cells     top, end                      cells
============================= ========= ============================= ========
register-file write pins      1,452     ``u_intake`` flop D           2,894
other register-file pins      70        ``u_crossbar`` flop D         1,567
logic (1,392 INV, 159 BUF)    1,551     logic (1,002 BUF, 522 INV)    2,219
scan inputs                   1,079     ``port_hold`` cells           543
``beat`` flop D               686       scan inputs                   201
other flop D                  112       other                         334
slice, start                            top, start
flops (lanes 3,767)           4,241     fragment ports                4,183
``in_data`` ports             686       ``u_intake`` flops            2,921
other ports                   27        other                         654
============================= ========= ============================= ========

The skew of the worst hold path (capture less launch latency, an input port launching at its
reference register) sits at +10 to +60 ps in the slice, 1,421 cells at +40 to +50 ps. In the top it
splits into +10 to +30 ps (3,950 cells, the crossbar behind the port head's lead) and +70 to +90 ps
(2,572 cells, the fragment ports against the whole tree's derates).

Every cell came from a functional-mode repair: the slice's tree stage 89, its repair stage 3,816 and its
global route 1,003, the top's tree stage 4,220 and global route 3,523. The shift-mode checks read
+10.0 and +10.1 ps, so no shift repair ran. No log names a corner, because one repair takes both
corners at once, and the census says so. The found cells fell 5 (slice) and 7 (top) short of the logs'
sums, within the 360 and 151 buffers that later repairs removed.

The census was seen to fail twice on each level (``make census-bad``): on its dump with one report
line garbled (``FAIL: dump line 19861, report of hold3881, not understood``) and on a copy of the
final DEF with every hold instance renamed (``FAIL: no hold cell found while the logs report 4959
inserted``, and 7765 for the top). It was also seen to fail on a missing SPEF, a missing log, logs out
of order and another run's DEF.

Run 2
-----

``make census`` on release 1.1's four levels at commit 3b0c665 (``runs/census/release_1.1``), each
passing its check against the flow's logs. ``make hold-targets`` holds them to half of release 1.0's.

=================== ============ ============ =============================================
level               release 1.0  release 1.1  end points in release 1.1 (cells)
=================== ============ ============ =============================================
``oitc_slice``      4,954        1,407        ``beat`` D 452, lane flops 492, register-file
                                              pins 328, logic 56, outputs 38
``oitc_slice_eco``  4,954        1,407        the same as the base slice
``oitc_top``        7,758        5,109        ``u_intake`` D 2,418, ``u_crossbar`` D 721,
                                              logic 1,296, register files 152
``oitc_top_eco``    7,758        5,109        the base top's layout
=================== ============ ============ =============================================

The top's routed ECO adds 327 ``port_hold`` cells (375 in release 1.0) and 10 ``slice_hold`` cells on
paths into the slices, which the census lists apart. The slices meet the target of at most 2,477, and
the tops miss theirs of at most 3,879 (Top hold, run 1). In the slice every cell is a delay cell but 19
``BUFx2`` that hold passes inside setup repair put in, and 1,273 of them are ``HB1xp67``.

Run 3
-----

``make census`` on the tops of commit 4deef64 (Top hold, run 2, build J). Its reports replace run 2's
top reports in ``runs/census/release_1.1``; run 2's top figures stand in the table above. The census
now also counts the buffers that a removal by name reports (the top's hold recovery). Without them it
failed on this top: ``FAIL: 3185 hold cells found of 3588 inserted: the 403 missing exceed the 134
buffers that later repairs report removed``. With them it passes, and ``make hold-targets`` passes at
all four levels.

=================== ============ ============ =============================================
level               release 1.0  release 1.1  end points in release 1.1 (cells)
=================== ============ ============ =============================================
``oitc_top``        7,758        3,185        flop D 1,725 (``u_intake`` 1,407), port and
                                              slice hold cells 705, logic 514, macro pins 116
``oitc_top_eco``    7,758        3,185        the base top's layout
=================== ============ ============ =============================================

The chains of the new top:

- 2,575 chains hold 3,185 cells: 2,623 ``HB3xp67``, 553 ``HB4xp67``, and 9 buffers that setup repair
  put in.
- Of them, 1,917 chains and 2,511 cells start at the fragment and scan ports.
- The routed ECO adds cells that the census lists apart: 860 ``port_hold``, 123 ``slice_hold``, and 5
  slew buffers beside these.
