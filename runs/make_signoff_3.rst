Make sign-off, run 3
====================

``make signoff`` from a clean clone of commit 6b1ed5b (release 1.1: the layouts of commit 4deef64, the
sign-off files of commit b68e809, later commits only records) under ``/var/cache``, with a build folder
of its own and nothing built before, at the default four threads for the layout steps and for each
sign-off run. It rebuilt all four levels from the RTL, signed each off, ran the own checks of both
revisions and held the hold cells of every level to their targets, and ended with exit status 0 after
203 minutes. Nothing else ran on the machine, apart from the file comparisons below.

The minutes come from the build folders' file times for the first three steps and from a watch on the
log, read every 20 seconds, for the rest.

=========================  =========  ======================================================
step                       minutes    result
=========================  =========  ======================================================
``make slice``             3          GDS and views; scan shift of every chain passes, the cut chain fails
``signoff-slice``          18         SIGNOFF PASS ``oitc_slice``, 28 checks, ``record`` 16 of 16
``make top``               7          GDS and views
``signoff-top``            60         SIGNOFF PASS ``oitc_top``, 30 checks, ``record`` 17 of 17
own checks of the base     16         all pass, each bad input fails
``make slice-eco``         1          the ECO script on the routed base slice, with the chain report
``signoff-slice-eco``      19         SIGNOFF PASS ``oitc_slice_eco``, 29 checks, ``record`` 17 of 17
``make top-eco``           3          the base top with the revision's slices
``signoff-top-eco``        67         SIGNOFF PASS ``oitc_top_eco``, 31 checks, ``record`` 17 of 17
own checks of the revision 9          all pass, each bad input fails
hold targets               under 1    all four levels pass; the bad target fails
=========================  =========  ======================================================

The ``lock`` check was not applicable in the clone, which has no locked limits beside it; it passed in
the checkout's own sign-off runs (Top sign-off 13 and 14, Decal top sign-off 9 and 10). The ``record``
check of each run compared its figures with ``runs/signoff.csv`` and passed. The four runs gave:

==================  ============  ============  ==========  ==============  ===============
level               setup at SS   hold at FF    power       wire length     standard cells
==================  ============  ============  ==========  ==============  ===============
``oitc_slice``      +38.6 ps      +7.4 ps       87.68 mW    314,731 um      5,035.0 um2
``oitc_top``        +52.7 ps      +7.3 ps       374.10 mW   479,643 um      4,784.7 um2
``oitc_slice_eco``  +38.6 ps      +7.4 ps       87.68 mW    315,286 um      5,040.4 um2
``oitc_top_eco``    +52.7 ps      +7.3 ps       374.12 mW   479,643 um      4,784.7 um2
==================  ============  ============  ==========  ==============  ===============

These are the figures of Slice sign-off 8, Top sign-off 13, Decal slice sign-off 5 and Decal top
sign-off 9 (Release 1.1, sign-off and checks).

Lines of the own checks, base and then revision::

    pass  balance: 861 to 862 registers in 8 chains (0.12% of the shortest), at most 5.0%
    pass  balance: 4281 to 4282 registers in 8 chains (0.02% of the shortest), at most 5.0%
    pass  VDD: 1.376% (slice 0.520% and top 0.856%), at most 3.0%
    func   ff     hold        7.3      7.3     13.1      20.5             0        6  pass
    u_slice1: mean register clock 350.8 ps, earliest input +23.3 ps (u_slice1/in_data[187]), outputs held to +4.2 ps (u_slice1/drain_data[6])
    result: pass

    pass  balance: 861 to 863 registers in 8 chains (0.23% of the shortest), at most 5.0%
    pass  balance: 4281 to 4286 registers in 8 chains (0.12% of the shortest), at most 5.0%
    scan shift: 8 of 8 chains pass
    FAIL  final/final.def differs from the base top's
    frozen: the moved instance was seen
    func   ss     setup      37.7     47.7     37.7     102.3             0        5  pass
    func   ff     hold        7.3      7.3     13.1      20.5             0        6  pass
    result: pass

The ``FAIL`` line is the bad input of the decal top's frozen comparison, which must fail. Flat timing
of both revisions gave the figures of Flat timing, runs 4 and 5: setup +37.7 ps at SS, hold +7.3 ps at
FF, crossings +102.2 ps (+102.3 ps in the revision) and +20.5 ps, and every slice input at least
+23.3 ps after its registers' mean clock. Flat timing's bad inputs failed. The hold targets::

    level            hold cells  others  at most  result
    oitc_slice             1407       0     2477  pass
    oitc_top               3185     988     3879  pass
    oitc_slice_eco         1407       0     2477  pass
    oitc_top_eco           3185     988     3879  pass
    result: pass

The checkout's own build, made by ``make slice``, ``make top``, ``make slice-eco`` and ``make top-eco``
(last rebuilt for the slices at commit 3b0c665 and for the tops at commit 4deef64), was compared with
the clone's. Every DEF, netlist, LEF, Liberty, SPEF, SDC and clock file under the
four levels' build folders is the same byte for byte (83 files of the slice, 57 of the top, 49 of the
decal slice and 11 of the decal top), and ``flow/compare_gds.py`` found the four GDS layouts identical
(437 cells for each slice, 215 for each top).
