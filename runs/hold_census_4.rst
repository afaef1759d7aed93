Hold census, run 4
==================

``make hold-targets`` on release 1.1's four levels, the layouts of commit 4deef64 that were signed
off (Top hold, run 2, build J, and the slices of Slice hold, run 1), after the census was changed to
count every cell that the flow adds for hold. Each census reads the final database and took a few seconds. The whole target
run took 17 seconds and rebuilt nothing (``make -n`` shows only the census sessions and the check).

Counting
--------

Up to run 3 the census counted the cells named ``hold<N>``, which hold repair adds, and listed cells
with ``hold`` elsewhere in their names apart. The targets held only the first count. The top's routed
ECO adds hold cells of its own, named after the pin that they hold (``port_hold_*`` at the ports,
``slice_hold_*`` at the slices' inputs, ``end_hold_*`` at other ends), so those were never held to a
target. In release 1.1 the global-route stage's repair mends only the ends that miss, and the margin
that it had padded on the fragment ports went to the routed ECO instead: ``port_hold`` cells rose
from 375 to 860, and 123 ``slice_hold`` cells came in for the slices' least input delay (Top hold,
run 2, builds F to J).

The census now counts the cells of every hold step:

============================== ============================ =======================================
step                           cells                        checked against
============================== ============================ =======================================
hold repair                    ``hold<N>``                  the repair's log lines (as before)
routed ECO, port margin        ``port_hold_*``              ``port hold cells``, ECO stage report
routed ECO, slice inputs       ``slice_hold_*``             ``slice input hold cells``, same report
routed ECO, other ends         ``end_hold_*``               ``end hold cells``, same report
============================== ============================ =======================================

The place-and-route session also dumps every instance of a delay cell (``HB*xp67``) and every cell
with ``hold`` in its name. Each must belong to a hold step above or to a known step of another kind:
the routed ECO's slew buffers (``eco_slew_*``), setup repair's buffers (``rebuffer*``) and slew
repair's (``load_slew*``), which are listed and not counted. Any other such cell fails the census, as
does a count that differs from its stage report, a line of the report that names a hold step the
census does not know, and a report of added hold cells in the level's folders that the census was
not given. The chain, end-point, start-point and skew tables still cover the cells of hold repair
alone.

The targets are half of release 1.0's full counts. The new census on release 1.0's kept final
databases (commit d2b36b2) gives the slice 4,954 cells and the top 8,133: 7,758 of hold repair and
375 ``port_hold``, the same figures as the census of run 1 and its listed ``port_hold`` cells. The
top also holds 114 ``HB1xp67`` cells of setup repair (91) and slew repair (23), which are not
counted. These census runs end FAIL, because release 1.0's clock-tree and routing logs and its ECO
report were not kept, so the counts could not be checked against them::

    FAIL: 7758 hold cells found, more than the 0 that the logs report inserted
    FAIL: 375 port_hold cells (routed ECO, port margin) found, but no stage report of the level counts them

Results
-------

::

    level            hold cells  repair  later  at most  result
    oitc_slice             1407    1407      0     2477  pass
    oitc_top               4168    3185    983     4066  FAIL  102 over
    oitc_slice_eco         1407    1407      0     2477  pass
    oitc_top_eco           4168    3185    983     4066  FAIL  102 over
    result: FAIL

Every census passed its own checks (``census: PASS, the hold cells found agree with the repair logs
and the stage reports``). The top's ECO report and the census agree: 860 ``port_hold`` and 123
``slice_hold`` cells, no ``end_hold`` cell, and 5 slew buffers beside them.

================== ========== ============ ========= ============ ============ ================
level              release    by name      target    every step   target       result
                   1.0, every (run 3)      (run 3)   (run 4)      (run 4)      (run 4)
                   step
================== ========== ============ ========= ============ ============ ================
``oitc_slice``     4,954      1,407        2,477     1,407        2,477        met
``oitc_slice_eco`` 4,954      1,407        2,477     1,407        2,477        met
``oitc_top``       8,133      3,185        3,879     4,168        4,066        missed by 102
``oitc_top_eco``   8,133      3,185        3,879     4,168        4,066        missed by 102
================== ========== ============ ========= ============ ============ ================

Both tops hold 51.2% of release 1.0's cells. The miss stands in ``signoff/pending``, one row a
level. ``make signoff`` ends with ``make hold-targets`` and now fails there.

Bad inputs
----------

``make hold-targets-bad`` failed all three of its bad inputs, as it must:

- the slice's census held to 100 cells: ``FAIL  1307 over``;
- the top's census held to its hold repair's count of 3,185: ``FAIL  983 over``, the ECO's cells
  alone. The check of run 3, given run 3's report of the same top and a target of 3,185, passed it;
- release 1.0's recorded census, which counts by name alone: ``could not read`` (no count of every
  hold step).

``make census-bad`` passed on the slice and the top. Besides the garbled dump line and the renamed
``hold<N>`` cells of before, the top's census failed on a copy of its DEF with the ``port_hold`` cells
renamed::

    FAIL: 860 delay cells or cells with hold in their names belong to no known step of the flow: ...
    FAIL: 0 port_hold cells (routed ECO, port margin) found, while the stage report counts 860 added

A census given no ECO report was also seen to fail on the top, on the report left out and on both
counts of the ECO's cells.

Not covered
-----------

- A hold step that puts in cells other than delay cells, under a name without ``hold``, and counts
  them in no report that the census reads, would not be seen. Every hold step of the present flow
  uses delay cells or buffers named ``hold<N>``.
- Release 1.0's counts were not checked against its logs, which were not kept.
- Had the 114 delay cells of release 1.0's setup and slew repair been counted, the top's target would
  be 4,123, and release 1.1's top would still miss it by 45.
- The committed census reports of runs 2 and 3 (``runs/census``) were not renewed. Run 4's reports are
  in the build's ``census/targets`` folder.
