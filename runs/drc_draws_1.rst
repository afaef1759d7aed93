Further DRC draws
=================

Sign-off's DRC runs the deck on a sample of windows of the die, 36 of the slice's 168 and 225 of the
top's 1,122, drawn from a fixed seed. To check more of each layout, the sign-off command's own DRC
was run again with other draws (``--only drc --seed N``) on the base layouts that ``make slice`` and
``make top`` build from commit 250da44, the layouts of Slice sign-off 4 to 6 and Top sign-off 6 and 7.

==========  ======  ==========  =================  =======================
level       seed    windows     result             time
==========  ======  ==========  =================  =======================
oitc_slice  2       36 of 168   PASS, 3 of 3       681 s at ``-j 2``
oitc_slice  3       36 of 168   PASS, 3 of 3       392 s at ``-j 4``
oitc_slice  4       36 of 168   PASS, 3 of 3       380 s at ``-j 4``
oitc_slice  5       36 of 168   PASS, 3 of 3       379 s at ``-j 4``
oitc_top    2       225 of 1122 PASS, 3 of 3       1,357 s at ``-j 6``
oitc_top    3       225 of 1122 PASS, 3 of 3       1,559 s at ``-j 6``
==========  ======  ==========  =================  =======================

A line of the slice's seed 2 run::

    PASS  drc          3 of 3 items passed, 681 s
            note: the deck ran on 36 of the die's 168 windows; --seed draws others
            note: 25847 markers lie in 11 rules that stock blocks break too, and are not judged

Each draw is a sample of its own, and two draws can share windows. How many distinct windows the
draws covered together was not counted, so the whole die of either level is still not known to be
clean. The decal revision's slice differs from the base slice in 42 cells and was not drawn again.
