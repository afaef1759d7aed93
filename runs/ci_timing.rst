CI run times
============

CI (``.ci/run``) runs the lock check, the test case check and each target of ``make test`` as a step
of its own. A step is stopped and failed after 45 minutes, and all steps together must end within
170 minutes. Every run below was made from a clean clone with no build folder, an empty home folder
and only ``PATH`` and ``CI`` in the environment, so every stage was built from the RTL. Sign-off runs
used four threads. Run 1 was at commit bef726d, run 2 at commit 12940f1, run 3 at commit a06371f and
run 4 at commit 1a6388b, the first with coverage in the function checks, and run 5 at commit 59d887a,
the first with the reset simulations.

Steps
-----

Run 5 had the steps of run 4 and two more, ``reset-x`` (1 s, the four-state reset simulation of the
RTL) and ``reset-x-cut`` (0 s, the same on RTL with one reset term taken out, which must fail). Its
other steps took 0, 1, 0, 364, 125, 18, 10, 97, 43 and 20 s in the order of the table, 679 s in all,
and all 12 passed.

Run 6, at commit 3102f19, was the first with the decal revision's function checks, ``check-top-eco``
(381 s, lock, design, bench, coverage and mutants of ``oitc_top_eco`` on the patched copy of the RTL)
and ``check-slice-eco`` (132 s, the same of ``oitc_slice_eco``). Its other steps took 1, 1, 0, 330, 153,
1, 1, 16, 9, 92, 49 and 18 s (install, lock, the case check, ``check-top``, ``check-slice``,
``reset-x``, ``reset-x-cut``, then the layout steps in the order of the table). All 14 steps passed in
19 minutes. Two sign-off runs of the top and one simulation-heavy run shared the machine.

Run 7, at commit 3600a81, had the steps of run 6. They took 1, 1, 1, 410, 153, 385, 141, 1, 1, 19, 11,
99, 51 and 21 s in the order of run 6, and all 14 passed in 21 minutes, while the last sign-off run of
Make sign-off, run 1 shared the machine.

Run 8, at commit ec3dfe7, was the first with the slice testbench as an extra bench of both slices, so
``check-slice`` and ``check-slice-eco`` run it for coverage and mutants. It was made from a clean clone
with an empty home folder but with the shell's whole environment, not only ``PATH`` and ``CI``. Its
steps took 1, 1, 1, 326, 136, 367, 175, 1, 1, 20, 12, 110, 51 and 22 s in the order of run 6, and all
14 passed in 20 minutes, while Make sign-off, run 2 shared the machine.

Run 9, at commit 6c73d3a, was the first on the flow of release 1.1, whose slice is stitched again by
clock leaf after its tree and whose constraints carry the least port delays of the top. It was made
from a clean clone with an empty home folder and only ``PATH`` and ``CI`` in the environment. Its steps
took 1, 1, 1, 315, 132, 352, 159, 1, 1, 19, 12, 102, 45 and 24 s in the order of run 6, and all 14
passed in 19 minutes, while the sign-off runs of the slice, the decal slice and the top shared the
machine.

=====================  ==========  ==========  ==========  ==========  =================================================
step                   run 1 (s)   run 2 (s)   run 3 (s)   run 4 (s)   contents
=====================  ==========  ==========  ==========  ==========  =================================================
install                0           0           0           0           every command that the steps call is on the machine
lock                   1           1           1           0           ``signoff lock``
test cases up to date  0           1           1           1           20 case files match the model
check-top              331 FAILED  356         319         313         lock, design, bench, coverage (run 4) and mutants
                                                                       of the top
check-slice            113         145         107         125         the same for the slice
ci-slice-place         16          23          22          18          slice synthesis, floorplan, scan swap, global
                                                                       placement, stitching, floorplan and scan check
equiv-slice-place      8           10          10          9           netlist written from the placed slice, equivalence
early-slice            84          111         95          91          constraints and taps on the placed slice
early-top              42          58          44          43          top synthesis, constraints on its netlist
place-top              16          24          19          19          slice detailed placement and abstract, top
                                                                       floorplan, placement, grid estimate and
                                                                       floorplan check
total                  611         729         618         619
result                 9 passed,   10 passed,  10 passed,  10 passed,
                       1 failed    0 failed    0 failed    0 failed
=====================  ==========  ==========  ==========  ==========  =================================================

The mutant runs take two thirds of the time (329 s and 111 s in run 1, 355 s and 143 s in run 2,
318 s and 106 s in run 3). Other jobs shared the machine during every run, and their load was not
recorded. Every layout step is short, so ``place-top`` stays in CI. Every early run ended SIGNOFF
PARTIAL with no failed check.

Run 1 failure
-------------

In run 1 ``check-top`` failed in its design check::

    FAIL  design       13 of 14 items passed, 4 s
            fail macros: 1 macros of the RTL are missing from "macros": oitc_slice

The top configuration named ``oitc_slice`` as a macro (its abstract), while the top's design
description listed only the three memories under ``macros``. The bench and the mutants of the same
step passed. Commit 12940f1 added the slice to the description, and run 2 passed design (14 of 14),
bench (13 of 13) and mutants. The design check does not need the abstract to be built, so the order
of the steps is unchanged.

Mutants that survived in runs 2 and 3, within both bars: 21 and 94 of the top, 20, 22, 102 and 112 of the
slice.

Equivalence
-----------

In run 2 the stitched slice was proved equal to its RTL with ``scan_en`` held at 0 and ``scan_out``
taken off both sides (70 outputs compared, no point left open, 7.7 s). The equivalence tool's verdict
line is in ``tools/logs/equiv_slice_place.txt``.

Outside CI, at commit 27e3841, the same job failed (exit 1, not equivalent) on a copy of the placed
netlist in which one AND2 gate was made an OR2, and stopped with exit 5 when asked to remove an
output that the slice lacks.

Run 10
------

Run 10, at commit b68e809 (release 1.1's tops), ran ``.ci/run`` in a clean clone under ``/var/cache``
with an empty home folder, ``PATH`` and ``CI`` alone. A rebuild of all four layouts in another clone
shared the machine. All 14 steps passed in 20 minutes: ``check-top`` 360 s, ``check-slice`` 157 s,
``check-top-eco`` 360 s, ``check-slice-eco`` 140 s, ``early-slice`` 121 s, ``early-top`` 57 s,
``place-top`` 25 s, ``ci-slice-place`` 20 s, ``equiv-slice-place`` 12 s, and the rest under 2 s each.

Run 11
------

Run 11, at commit 41cb30d, was the first with the four-slot levels' steps, which run beside the
three-slot ones in a shell of their own. It ran ``.ci/run`` in a clean clone under ``/var/cache`` with an
empty home folder, ``PATH`` and ``CI`` alone, while two sign-off runs of the four-slot tops and the
project's own checks shared the machine. All 23 steps passed in 27 minutes. Three-slot steps:
``check-top`` 487 s, ``check-slice`` 199 s, ``check-top-eco`` 441 s, ``check-slice-eco`` 191 s,
``early-slice`` 129 s, ``early-top`` 63 s, ``place-top`` 36 s, ``ci-slice-place`` 27 s,
``equiv-slice-place`` 13 s, and the rest under 3 s each. Four-slot steps (``make SLOTS=4``):
``check-top`` 561 s, ``check-slice`` 213 s, ``check-top-eco`` 516 s, ``check-slice-eco`` 196 s,
``early-slice-synth`` 75 s, ``early-top`` 60 s, ``reset-x`` and ``reset-x-cut`` 1 s each.

Run 12
------

Run 12, at commit 8305616 (the layout picture targets of each size), ran the same way as run 11, while
the two release runs of the four-slot tops shared the machine. All 23 steps passed in 19 minutes:
``check-top`` 355 s, ``check-slice`` 154 s, ``check-top-eco`` 323 s, ``check-slice-eco`` 136 s,
``early-slice`` 88 s, ``early-top`` 40 s, ``ci-slice-place`` 17 s, ``place-top`` 16 s,
``equiv-slice-place`` 9 s; at four slots ``check-top`` 420 s, ``check-slice`` 161 s, ``check-top-eco``
363 s, ``check-slice-eco`` 137 s, ``early-slice-synth`` 45 s, ``early-top`` 40 s; the rest 1 s each.

Run 13
------

Run 13, at commit 163acf9 (the testbench run ``marker_wait`` at every level), ran ``.ci/run`` in a
clean clone under ``/var/cache`` with an empty home folder and ``PATH`` alone, with nothing else on the
machine. All 23 steps passed in 28 minutes: ``check-top`` 484 s, ``check-slice`` 226 s,
``check-top-eco`` 480 s, ``check-slice-eco`` 224 s, ``early-slice`` 142 s, ``early-top`` 67 s,
``ci-slice-place`` 29 s, ``place-top`` 28 s, ``equiv-slice-place`` 15 s; at four slots ``check-top``
534 s, ``check-slice`` 257 s, ``check-top-eco`` 528 s, ``check-slice-eco`` 237 s,
``early-slice-synth`` 84 s, ``early-top`` 69 s; the rest 2 s or less each.

Not checked
-----------

The early runs judge no slack, clock tree, routing or crossings. The early top run has no timing
view of the slice yet, so paths into and out of the four slices were not judged there. Clock
crossings are not part of CI.
