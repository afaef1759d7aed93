Top routing, run 1
==================

The top (netlist from synthesis with 19,524 cells and 6,671 registers, the four slices as
blocks) taken from the floorplan through scan, clock tree, global and detailed routing to GDS
and hand-off views, with ``make top`` at commit e82e8d0. The slice's files were taken as they
stood while its own flow went on, through copies passed on the command line (``TOP_SLICE_DB``,
``TOP_SLICE_CHAINS``, ``TOP_SLICE_LIB_SLOW``, ``TOP_SLICE_LIB_FAST``, ``TOP_SLICE_GDS``): the
abstract of its placed database for the layout, its routed SS and FF views for timing, its GDS
for the stream, and its stitching report for its chain lengths (861 registers on chain 0, 862 on
the others). The stage reached is GDS with every view written. Timing below is the router's own
extraction; sign-off's figures are in Top routing, run 2.

Results
-------

=================================== ===================================================
item                                result
=================================== ===================================================
die                                 655.992 x 165.240 um (slices at y 15.12 um)
cells                               32,706 without taps and fill, 4,780 um2; 6,303 of them
                                    hold cells (441 um2)
global route                        no overflow, first pass and after repair
detailed route                      0 violations by the router's check, 0 antenna
setup at SS                         WNS +0.031 ns, TNS 0
hold at FF and SS                   WNS +0.011 ns, TNS 0
slew and load                       no pin over its limit
scan                                8 chains of 4,281 or 4,282 registers (the slices' chains
                                    counted), traced on the final database
``clk`` insertion, late at SS       619 to 722 ps, mean 676 ps; spread 102 ps
``clk`` insertion, early at FF      287 to 342 ps, mean 319 ps; spread 55 ps
``l2_clk`` insertion, late at SS    348 to 365 ps, mean 353 ps; spread 16 ps
``l2_clk`` insertion, early at FF   172 to 186 ps, mean 175 ps; spread 15 ps
slice clock pins, late at SS        459 to 471 ps (spread 12 ps)
slice balance                       top registers 22 ps ahead of slice pins plus 230 ps
port registers                      at most 57 ps from the mean (late at SS)
=================================== ===================================================

Insertion and spread are taken over every register and SRAM clock pin of each clock by
``clock_report`` (flow/top/clock_report.tcl) on the extracted database, with no common path
credited. The slice's own insertion, 230 ps, is the mean of the first entries of the min and
max clock tree paths of its SS view.

Demand across the north band at the column's edges, from ``build/oitc_top/route/global_route.txt``
(guides of the global route against the tracks of each layer in the band)::

    north band at x 287.9 M4: 284 nets on 607 tracks, 46.8%
    north band at x 287.9 M6: 206 nets on 455 tracks, 45.3%
    north band at x 368.1 M4: 338 nets on 607 tracks, 55.7%
    north band at x 368.1 M6: 229 nets on 455 tracks, 50.3%

The east edge of the column carries 9 points more of M4 than at placement (47.1%), because the
clock trunks, repair buffers and the port registers' hold cells add to the beat buses. It is at
the plan's 55% on M4 and routes without overflow.

Clock structure
---------------

``clk`` runs from its west pin on four BUFx16f 160 um apart in the north band to a root over the
centre column, and ``l2_clk`` likewise in the south band. Both keep to M6 and M7. At each root
three heads start the trees that the tree builder makes: one for the ungated registers, one for
the clock gates, and one for the clock gates of the registers that capture input ports. A fourth
head at the ``clk`` root drives four strings of two BUFx16f, one to each slice's clock pin. Each
SRAM clock pin was taken off before the tree was built and has a leaf buffer of its own, a copy
of the nearest ungated leaf buffer, fed from that leaf's parent.

The groups are brought to one arrival by delay cells in front of their heads: the ungated
registers, the gated ones, the port-capture group 50 ps ahead, and the slice pins plus the
slice's 230 ps. This is done after the tree on placement estimates, again on the global route,
and the slice pins a third time after detailed routing (the ECO stage), where each pin's driver
takes the size that brings it nearest the mean of the four. The same stage gives the drivers of
nets whose slew on extracted wires is within 10% of the limit their largest size (15 here).

What was learned
----------------

The router first stopped with no access point for the 495 SRAM pins. Their M4 pins lay halfway
between M4 tracks, because the SRAMs stand on the slices' edges at y 14.04 and 91.8 um, which
are not multiples of the 0.048 um pitch. The south band is now set to 15.0 um, which places the
slices at 15.12 um and the SRAMs at 15.12 and 92.88 um, all on the track pitch. The floorplan
script should snap the SRAMs to 2.16 um (rows and M4 tracks) instead of relying on that.

The first complete pass needed 9,212 hold cells and came to 32,191 cells, over the 28,000 of
the configuration. Tracing each hold cell back showed that 7,400 of them sat on the paths from
the fragment ports into the intake registers, and only 129 on scan paths. Every input delay
counts from one register near the mean arrival, and hold then pays the derates of both whole
trees with no common path credited (about a tenth of the insertion) plus the skew between that
register and the capturing one. The intake registers were also 30 ps late, behind gated trees
deeper than the others. Their clock gates now hang on a head of their own, balanced to arrive
ahead of the mean, within the 5% of the period that sign-off allows at port registers.

============================================== ========== ========== ====================
change                                         hold cells cells      other
============================================== ========== ========== ====================
first pass: one head each for registers, gates 9,212      32,191     port registers 30 ps late
hold margin 3 ps in place of 10, larger clusters 8,265    31,034
scan hops kept within a clock gate's registers 8,092      31,088
port-capture head, 35 ps ahead                 4,860      27,898     port registers 69 ps off
port-capture head for gates alone, 60 ps       4,332      27,197     port registers 45 ps off
slice's Liberty read, ports buffered, 50 ps    6,232      32,458     port registers 56 ps off
slew repair after the tree, routed ECO         6,303      32,706     port registers 57 ps off
============================================== ========== ========== ====================

Reading the slice's views added the paths at its pins, and the port buffers (sign-off wants one
on every port that switches) added 1,400 cells; both pushed the count back over 28,000.

Balancing on estimates is not repeatable to better than a delay cell (25 to 30 ps at SS), and
whichever group the last cell lands in moves the figures above by about that much from one run
to the next. The slice pins were 2 to 8 ps apart on the global route's estimate and 23 to 41 ps
apart once extracted, which the ECO stage brings back to 14 ps.

Not done or not checked
-----------------------

- The cell count is over the configuration's 28,000. The hold cells at the fragment ports are
  the largest share and follow from the port budgets, not from the layout.
- Timing here is the router's own extraction, with the constraints as committed plus
  flow/top/func_scan.sdc, which times ``scan_out`` on ``l2_clk`` and drops the lockup latches'
  functional paths. Sign-off reads the committed constraints alone.
- Flat timing through the slices was not run; the slice is timed by its views.
- The slice pins are balanced on the late arrival at SS only.
- The top's LEF, netlist, SPEF and SDC were written; none of them was checked by a reader.
