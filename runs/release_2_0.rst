Release 2.0, sign-off and checks
================================

The four-slot derivative's four levels, rebuilt and signed off at commit 41cb30d (the sign-off
configurations and every file that the layouts are made from are unchanged since that commit; the
later commits add records and the README). The checkout's build folder was empty on this machine, so
every stage was made again from the RTL by ``make SLOTS=4 slice``, ``make SLOTS=4 slice-eco``, ``make
SLOTS=4 top`` and ``make SLOTS=4 top-eco``, in that order, at the flow's pinned four threads. The sign-off
runs used four threads each, two at a time.

Sign-off runs
-------------

=============================================  =============  ===============================================
run                                            options        result
=============================================  =============  ===============================================
Four-slot slice sign-off 6                     none           SIGNOFF PASS, 29 checks, ``record`` 16 of 16
Four-slot decal slice sign-off 3               none           SIGNOFF PASS, 30 checks, ``record`` 17 of 17
Four-slot top sign-off 1                       ``--record``   SIGNOFF PASS, 30 checks
Four-slot decal top sign-off 1                 ``--record``   SIGNOFF PASS, 31 checks
Four-slot top sign-off 2                       ``--release``  SIGNOFF PASS, 31 checks, ``record`` 17 of 17
Four-slot decal top sign-off 2                 ``--release``  SIGNOFF PASS, 32 checks, ``record`` 17 of 17
=============================================  =============  ===============================================

The slices' runs (``make SLOTS=4 signoff-slice`` and ``signoff-slice-eco``) compared their figures with
the rows of Four-slot slice sign-off 4 and Four-slot decal slice sign-off 1 in ``runs/signoff.csv`` and
passed, so the rebuilt slices give the recorded figures: setup +48.9 ps at SS and hold +10.7 ps at FF
(decal slice +48.7 and +10.9 ps), 107.8 mW, 5,747.9 um2 of cells (5,754.9 um2), 367,442 um of wire
(367,954 um). The decal slice's ``goals`` and ``frozen`` checks passed, with no instance moved and the
one clock tree change that the new flop makes.

The tops' recorded runs wrote their figures to ``runs/signoff.csv``, and their release runs, each with
its own output folder, met them and the release bars. The recorded runs' check lines are in
``signoff/record_2.0``, and the release runs' in ``signoff/oitc4_top.txt`` and ``oitc4_top_eco.txt``:

=========================  ==================  ==================
figure                     ``oitc4_top``       ``oitc4_top_eco``
=========================  ==================  ==================
setup at SS                +53.8 ps            +53.8 ps
hold at FF                 +5.0 ps             +5.0 ps
power at TT, workload      454.39 mW           454.41 mW
static drop, VDD / VSS     0.57% / 0.85%       0.57% / 0.85%
clock skew, port skew      78.3 ps, 32.0 ps    78.3 ps, 32.0 ps
die                        123,970 um2         123,970 um2
cells of the top           19,500 (synthesis)  19,500
cells of every level       143,495             144,707
wire length                498,921 um          498,921 um
=========================  ==================  ==================

The port skew figure of 32.0 ps is that of ``l2_clk`` (at most 45.5 ps). The ``clocks`` check reads
30.2 ps for ``clk`` at SS, against release 1.0's 37.1 ps (Four-slot top sign-off 3, on the same layout
rebuilt, Make sign-off, run 4), as Four-slot top routing, run 1 had read on sign-off's SS parasitics by
the project's own measure (27.6 ps on the flow's extraction). The unit holds 143,495 cells and 83 macros
(four slices of 20 register files and the top's three SRAMs), against the plan's 126,000 cells and 83
macros; the top's own logic is the same 19,500 cells as at three slots.

Each run's DRC deck ran on sampled windows: 45 of the slice's 224 and 256 of the top's 1,278. The
mutants that survived within both bars are the slice's 20 and 112 and the top's 24 and 94, as in the
function runs of the four-slot cases (Four-slot cases, run 1).

Loop at sign-off
----------------

From sign-off's own slack table of the slice at SS in functional mode
(``build/signoff/oitc4_slice/timing/func/SS/sta.tsv``, endpoints ``result_list``, ``result_count``,
``evicted`` and ``evicted_valid`` of every lane): the insertion paths keep +116.6 ps in the base slice
(``g_lane[1].u_lane.result_list[172]`` to ``result_list[133]``) and +49.4 ps in the decal slice
(``g_lane[0].u_lane.node4[41]`` to ``result_list[223]``), where the ECO's loop check reads +18.0 ps on
the flow's extraction. Flat timing of the decal revision reads the same path in ``u_slice0`` at +31.7 ps,
its worst path, with the top's clock tree ahead of the slice's.

Own checks
----------

``make SLOTS=4`` with the targets of ``make signoff``'s own checks, on this build:

=========================================================  ==================================================
targets                                                    result
=========================================================  ==================================================
``own-checks-slice``                                       pass: SLVT 0.0%, utilisation 52.6% placed (54.1%
                                                           final), chains 991 to 992 (0.10%)
``own-checks-top``                                         pass: SLVT 0.0%, chains 4,799 to 4,800 (0.02%),
                                                           drop of both levels VDD 1.067% and VSS 1.343% of
                                                           3%, the false paths' hold paths in both modes
``own-checks-bad``                                         every bad input fails, every edge case passes
``reset-x``, ``reset-x-synth``; ``reset-x-cut``            pass; the cut fails as required
``scan-shift-top``; ``scan-shift-top-cut``                 8 of 8 chains; 7 of 8, as required
``congestion``, ``congestion-bad``, ``census-bad``         pass; every bad input fails
``flat-timing``; ``flat-timing-bad``                       pass, the figures of Four-slot flat timing, run 1:
                                                           setup +48.5 ps, hold +5.0 ps, crossings +140.1
                                                           and +14.8 ps; both bad runs fail
``eco-checks``                                             pass: SLVT 0.0%; utilisation 52.6% placed (54.2%
                                                           final); slice chains 991 to 992, top chains 4,799
                                                           to 4,803 (0.08%); the drop of both levels as in the
                                                           base; the ECO report (55 cells added, one removed,
                                                           none moved, the new flop on the leaf and chain of
                                                           ``mode[0]``, loop check met); scan shift 8 of 8
                                                           chains of the decal slice and of the decal top, and
                                                           7 of 8 on the cut chain, as required; reset X of the
                                                           revision; the decal top's DEF, netlist, LEF and
                                                           SPEF equal to the base top's, and the bad input
                                                           with a moved instance fails
``flat-timing-eco``                                        pass: setup +31.7 ps at SS, hold +5.0 ps at FF,
                                                           crossings +140.1 and +14.8 ps, earliest inputs as
                                                           in the base
``hold-targets-bad``, ``hold-targets``                     the bad targets fail; slice 2,176 of at most
                                                           2,849, top 2,856 of at most 4,066, both revisions
=========================================================  ==================================================

The decal revision's own proofs, ``make SLOTS=4`` with the targets below, each a run of the
equivalence tool on the four-slot netlists with the size define:

======================================================  ====================================================
target                                                  verdict
======================================================  ====================================================
``equiv-decal-off``, ``equiv-decal-off-final``          equivalent (the decal flop at 0 against the base RTL)
``equiv-decal-on-bad``, ``equiv-decal-on-bad-final``    not equivalent, as required (the flop at 1)
``equiv-decal-rtl``, ``equiv-decal-rtl-final``          equivalent (the patched RTL)
``equiv-decal-rtl-bad``, ``equiv-decal-rtl-bad-final``  not equivalent, as required (the base netlists)
``decal-ecorun``; ``decal-base-fails``                  the patched RTL passes the decal runs; the base RTL
                                                        fails them
======================================================  ====================================================

Clean rebuild
-------------

A clean clone of commit 3ff1652 under ``/var/cache``, with a build folder of its own and nothing built
before, ran ``make synth-libs`` and then ``make SLOTS=4 slice``, ``slice-eco``, ``top`` and ``top-eco``,
which ended with exit status 0 after 17 minutes. Every file that it built under the four levels'
folders with the suffixes ``.v``, ``.def``, ``.lef``, ``.lib``, ``.spef``, ``.sdc`` and ``.odb``, and the
scan chain reports, is equal byte for byte to the checkout's signed-off build (227 files: 99 of the
slice, 49 of the decal slice, 67 of the top and 12 of the decal top), and ``flow/compare_gds.py`` found
the four GDS layouts identical cell for cell (439, 220, 439 and 221 cells).

Not run
-------

* ``make signoff`` from a clean clone at four slots was not run. The checkout's build above was made
  from an empty folder by the same make targets, and a clean clone rebuilt it equal (above), but the
  sign-off runs were started by hand.
* The three-slot levels were rebuilt by ``make slice top slice-eco top-eco`` (Size define, run 1), and
  were not signed off again on this machine.
