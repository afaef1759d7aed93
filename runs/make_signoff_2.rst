Make sign-off, run 2
====================

``make signoff`` from a clean clone of commit 250da44 under ``/var/cache``, with a build folder of its
own and nothing built before, at the default four threads for the layout steps and for each sign-off
run. It is the first whole run after commit 2eb399e, which made ``make slice-eco`` build the decal
slice's chain report that stopped run 1. It rebuilt all four levels from the RTL, signed each off and
ran the own checks of both revisions, and ended with exit status 0 after 210 minutes. Other sign-off
runs, a CI run and DRC draws shared the machine for most of that time.

=========================  =========  ======================================================
step                       minutes    result
=========================  =========  ======================================================
``make slice``             3          GDS and views; scan shift of every chain passes, the cut chain fails
``signoff-slice``          20         SIGNOFF PASS ``oitc_slice``, 28 checks, ``record`` 16 of 16
``make top``               8          GDS and views
``signoff-top``            64         SIGNOFF PASS ``oitc_top``, 30 checks, ``record`` 17 of 17
own checks of the base     15         all pass, each bad input fails
``make slice-eco``         3          the ECO script on the routed base slice, with the chain report
``signoff-slice-eco``      19         SIGNOFF PASS ``oitc_slice_eco``, 29 checks, ``record`` 17 of 17
``make top-eco``           4          the base top with the revision's slices
``signoff-top-eco``        66         SIGNOFF PASS ``oitc_top_eco``, 31 checks, ``record`` 17 of 17
own checks of the revision 8          all pass, each bad input fails
=========================  =========  ======================================================

The ``lock`` check was not applicable in the clone, which has no locked limits beside it, and passed
in the checkout's own sign-off runs. The four runs gave the figures of ``runs/signoff.csv`` at the
precision that the file records (six significant digits), the same as in run 1:

==================  ============  ============  ==========  ==============
level               setup at SS   hold at FF    power       wire length
==================  ============  ============  ==========  ==============
``oitc_slice``      +37.3 ps      +9.8 ps       87.87 mW    310,173 um
``oitc_top``        +36.3 ps      +9.0 ps       374.90 mW   486,146 um
``oitc_slice_eco``  +26.7 ps      +9.8 ps       87.87 mW    310,975 um
``oitc_top_eco``    +36.3 ps      +9.0 ps       374.92 mW   486,146 um
==================  ============  ============  ==========  ==============

Lines of the revision's own checks::

    pass  balance: 861 to 863 registers in 8 chains (0.23% of the shortest), at most 5.0%
    pass  VDD: 1.321% (slice 0.520% and top 0.801%), at most 3.0%
    scan shift: 8 of 8 chains pass
    func   ss     setup      20.6     35.3     20.6     205.8             0        7  pass
    func   ff     hold        9.0      9.0      9.8      17.0             0        8  pass
    result: pass

The checkout's own build, made by ``make slice``, ``make top``, ``make slice-eco`` and ``make top-eco``
at the same commit on the same machine, was compared with the clone's. Every DEF, netlist, LEF,
Liberty, SPEF and SDC file under the four levels' build folders is the same byte for byte (79 files of
the slice, 57 of the top, 46 of the decal slice and 11 of the decal top), and ``flow/compare_gds.py``
found the four GDS layouts identical (437 cells for each slice, 218 for each top). The decal top's
``frozen_bad`` folder, which only the own checks write, exists in the clone alone and was not compared.

The run used the sign-off files of commit 250da44. Commit ec3dfe7 later added the slice testbench to
the sign-off files of both slices, and both were signed off again with it, with the same figures
(Slice sign-off, runs 5 and 6). That change was not part of this run.
