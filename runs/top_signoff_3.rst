Top sign-off, run 3
===================

``signoff run signoff/oitc_top.toml -j 4 --record`` at commit cdb98a8, on the layout of Top routing,
run 3 rebuilt with the constraints that bound the lockup crossing. It ran 61 minutes. The
constraint checks now pass, ``constrained`` 19 of 19 with the lockup paths bounded, and so does every
other check but one::

    PASS  constrained  19 of 19 items passed, 3229 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail oitc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL oitc_top (not signed off): 29 passed; failed: levels

The slice's layout stages had run again at 05:31, from a make call of the top's scan shift
simulation, after a change to ``flow/slice.mk``. Their DEF came out the same byte for byte, but the
stream carries its own write date, so the slice's GDS no longer matched the one that Slice sign-off,
run 1, had judged. The power check, which counts each slice at its own run's power, fell back to the
slice's Liberty for the same reason (23.3 mW in all, against 374.8 mW in run 2), so this run's drop
figures (0.67% on both rails) are low and do not count.

What followed: the reset simulation had meanwhile called for an RTL change (Top routing, run 5),
so the slice was signed off again on its current GDS and the top's RTL (Slice sign-off, run 2), and
the top again on the rebuilt layout (Top sign-off, run 4).
