Make sign-off, run 1
====================

``make signoff`` from a clean clone of commit f96e62e under ``/var/cache``, with a build folder of its
own and nothing built before, at the default four threads for the layout steps and for each sign-off
run. It rebuilt all four levels from the RTL, signed each off and ran the own checks, in 219 minutes.

=========================  =========  ======================================================
step                       minutes    result
=========================  =========  ======================================================
``make slice``             2          GDS and views; scan shift of every chain passes, the cut chain fails
``signoff-slice``          16         SIGNOFF PASS ``oitc_slice``, 28 checks, ``record`` 16 of 16
``make top``               7          GDS and views
``signoff-top``            70         SIGNOFF PASS ``oitc_top``, 30 checks, ``record`` 17 of 17
own checks of the base     16         all pass, each bad input fails
``make slice-eco``         4          the ECO script on the routed base slice
``signoff-slice-eco``      19         SIGNOFF PASS ``oitc_slice_eco``, 29 checks, ``frozen`` and ``goals``
``make top-eco``           4          the base top with the revision's slices
``signoff-top-eco``        71         SIGNOFF PASS ``oitc_top_eco``, 31 checks, ``frozen`` 7 of 7
own checks of the revision 10         FAILED: the slice's scan balance found no chain report
=========================  =========  ======================================================

The ``lock`` check was not applicable in the clone, which has no locked limits beside it, and passed
in the checkout's own sign-off runs. Every ``record`` check passed, and the four runs gave the figures
of ``runs/signoff.csv`` to the last digit:

==================  ============  ============  ==========  ==============
level               setup at SS   hold at FF    power       wire length
==================  ============  ============  ==========  ==============
``oitc_slice``      +37.3 ps      +9.8 ps       87.87 mW    310,173 um
``oitc_top``        +36.3 ps      +9.0 ps       374.90 mW   486,146 um
``oitc_slice_eco``  +26.7 ps      +9.8 ps       87.87 mW    310,975 um
``oitc_top_eco``    +36.3 ps      +9.0 ps       374.92 mW   486,146 um
==================  ============  ============  ==========  ==============

The DEF, netlists, LEF, Liberty at SS and FF and SPEF of all four levels equal the files of the
checkout's own build byte for byte. The GDS files differ only in the time of writing in their headers,
and ``flow/compare_gds.py`` found each clone's layout identical to the checkout's (slice 437 cells,
top 218 cells, both revisions). The same script reports the base and the decal slice as different, as
it must.

Fault and fix
-------------

The run failed at its last step. ``eco-checks`` read the decal slice's chain report
(``build/oitc_slice_eco/final/scan_chains.txt``) before any rule had built it, since no target of
``make slice-eco`` asked for it. In the checkout it had been left by an earlier scan shift run::

    slice, decal revision: scan chain balance
    FAIL  could not read the chains ([Errno 2] No such file or directory: 'build/oitc_slice_eco/final/scan_chains.txt')

Every other own check of the revision passed in the same step, the scan shift of the top through the
revision's slices among them. Commit 2eb399e makes ``make slice-eco`` build the report. In the same
clone, pulled to that commit and with the report removed, ``make slice-eco`` built it and ``make
eco-checks flat-timing-eco`` then passed (balance 861 to 863 registers, 0.23%). A second whole run of
``make signoff`` from a clean clone after the fix has not been made, and is the next one to record.
