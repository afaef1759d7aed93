Slice sign-off, run 3
=====================

``signoff run signoff/oitc_slice.toml -j 4`` on the slice of Slice routing, run 3, unchanged since
Slice sign-off, run 2, with the limits refreshed at RTL freeze: the slice's outline joined them as a
goal on the die area, between 16,250 and 16,900 um2 (specification, section Outline).

The run ended SIGNOFF PASS in 15 minutes, 29 checks passed, with the figures of runs 1 and 2 and the
record check within its 2%. Its check lines are in ``runs/signoff/oitc_slice.txt``.

::

   PASS  goals        2 of 2 items passed, 0 s
     die_area_um2/min  16702 (at least 16250)
     die_area_um2/max  16702 (at most 16900)
   PASS  drc          3 of 3 items passed, 830 s
           note: the deck ran on 36 of the die's 168 windows; --seed draws others
   figures: ... die_area_um2=16702 ... power_mw=87.868 period_ns=1.111 setup_slack_ns=0.037343 hold_slack_ns=0.009828
   SIGNOFF PASS oitc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold rest on the register files' typical-only views, derated by 10% on each side, and the
power and drop on their Liberty power at TT, so all four are estimates in that respect. The DRC deck
ran on 36 of the slice's 168 windows of 10 um, as sign-off does for a die of this size; the other 132
were not checked.
