Slice sign-off, runs 5 and 6, with the slice testbench
======================================================

The slice testbench (``tb/oitc_slice_tb.sv``, runs ``serial`` and ``overlap``) was added to the
sign-off files of both slices as an extra bench, to answer slice mutant 102, which the top-level
testbench cannot show. Each slice was then signed off again on the layouts that ``make slice`` and
``make slice-eco`` build from commit 250da44 (the same layouts as Slice sign-off 4 and Decal slice
sign-off 2), once as a sign-off run and once with ``--release``, each at ``-j 4``.

===============================  ==========================================================
run                              result
===============================  ==========================================================
Slice sign-off 5                 SIGNOFF PASS ``oitc_slice``, 29 checks, ``lock`` included
Decal slice sign-off 3           SIGNOFF PASS ``oitc_slice_eco``, 30 checks
Slice sign-off 6 (release)       SIGNOFF PASS ``oitc_slice``, 29 checks, ``lock`` included
Decal slice sign-off 4 (release) SIGNOFF PASS ``oitc_slice_eco``, 30 checks
===============================  ==========================================================

Setup, hold, power, area and wire length are those of ``runs/signoff.csv``, and the ``record`` check
passed in each run. The three survivors of Slice sign-off 4 kept their numbers and places in the draw. Mutant 102 (``open_here`` of slot 3 with
``beat_valid``, the beat type and the open flag stuck at 1) is now caught, by ``overlap``, in both
revisions::

    102,control,caught,oitc_slice_tb.test=overlap,"rtl/oitc_slice.sv:151: 'beat_valid && beat_type == BEAT_QUAD && beat_flag' stuck at 1 ..."
    PASS  mutants      2 of 2 items passed, 1094 s
            note: survivor 20 (all): rtl/oitc_lane.sv:96: 'beat_type == BEAT_DRAIN' stuck at 1, in the logic of g_lane[3].u_lane.beat_reads
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 112 (control): rtl/oitc_lane.sv:96: 'beat_type == BEAT_DRAIN' stuck at 1, in the logic of g_lane[0].u_lane.beat_reads

==================  ====================  ====================
slice mutants       before (sign-off 4)   runs 5 and 6
==================  ====================  ====================
all                 29 of 30              29 of 30
control             18 of 20              19 of 20
survivors           20, 102, 112          20, 112
==================  ====================  ====================

The sign-off command runs an extra bench only in the coverage and mutant checks, so the slice
testbench was not run on the synthesized or the final netlist (``gatesim`` ran the top-level testbench
alone, 18 of 18 items as before). At a release only the design's own bench counts, so mutant 102
still counts as a survivor there (control 90.0%, within the bar), and the ``bench`` check lists only
the nine runs of the top-level testbench. The release runs list 102 among the survivors, with 20
and 112. The logs of the two release runs are ``runs/signoff/oitc_slice.txt`` and
``runs/signoff/oitc_slice_eco.txt``. The decal revision's configuration now has twelve runs, the
most that the sign-off command takes.

Before the sign-off runs the testbench was built with Verilator on the RTL, where both runs printed
``BENCH PASS``, and on a copy of ``oitc_slice.sv`` with mutant 102's change, where both printed
``BENCH FAIL`` (``slot 3 quad 0: tile 1126, opened as 07d5`` in ``serial``). The checks of the
testbench and the faults that each was seen to fail on are listed in tb/README.rst, section Slice
testbench.
