Top sign-off, run 1
===================

The first whole sign-off of ``oitc_top`` (``signoff run signoff/oitc_top.toml -j 4``) at commit
58376ba, on the routed top of Top routing, run 1 with the slice's GDS, Liberty views and sign-off
report, and the scan constraints of that commit (``scan_out`` timed on ``l2_clk``). The run was
stopped after 19 minutes, once ``gatesim`` had reported, so it has no verdict. The checks
``mutants``, ``drc``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels`` and
``goals`` gave no result. Its check lines are in ``runs/signoff/oitc_top.txt``.

=============== ======================================================================
check           result
=============== ======================================================================
slack           pass, 36 of 36, both modes at SS, TT and FF (slice timed by its views)
electrical      pass, 13 of 13
crossings       pass, 6 of 6 (the four listed synchronizers)
bench, gatesim  pass (13 and 18 items), coverage pass
routing, macros pass (6 and 15 items), grid and placement pass
power           pass: each slice counts with the 87.87 mW of its own run
structure       fail: 8 lockup latches and 12 ignored tile-coordinate inputs not listed
equiv, rtl      fail: 8 scan inputs of ``u_slice0`` differ from the RTL
lvs             fail: the slice cell in the top's stream is not drawn as its own layout
ir              fail: 4.77% (VDD) and 5.39% (VSS) at ``u_slice3``, against 1.5%
=============== ======================================================================

Causes and what followed:

- Structure. The lockup latches and the bits that the interleave fixes (tile y[0], x[1:0] of each
  link) are by design. Commit 34afd17 lists them under ``[[allow]]``, and a run of
  ``--only structure,equiv`` then passed structure (7 of 7).
- Equivalence. The stitching puts the top's ``clk`` segment between ``scan_in`` and ``u_slice0``,
  where the RTL joins them directly. ``[[inserted]]`` takes top ports only. Stitching the slices
  first, with the top's segments behind ``u_slice3``, would leave the slices' inputs as in the RTL.
- LVS. The same failure shows with the slice's routed LEF in place of its placed abstract (a
  separate ``--only lvs,macros`` run, where ``macros`` passed), so the cause lies in the merged
  stream, not in the abstract. Not yet diagnosed.
- Drop. The worst point lies over ``u_slice3``. The top's M8/M9 mesh and its M7 joins to the
  slices' straps carry four slices of 88 mW, and were sized on an estimate that left out the
  slices' own current.

Each remaining miss stands in ``signoff/pending``.
