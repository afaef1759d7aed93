Slice sign-off, run 1
=====================

The whole sign-off of ``oitc_slice`` (``signoff run signoff/oitc_slice.toml -j 6``) on the layout
of Slice route, runs 2 and 3 rebuilt at commit 6caf9e4 with ``make slice``. The first attempt, on
the layout as it stood before that commit, stopped in every check that reads the final netlist::

    ERROR rtl  ... Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was
    already created

The scan enable tree named each buffer and the net it drives alike. Commit 6caf9e4 gives the
nets a ``_net`` suffix (and does the same for the top's clock buffers). The rebuilt layout then
passed every check but ``record``, and a second run with ``--record`` wrote
``runs/signoff.csv``. Its verdict was SIGNOFF PASS. The check lines of that run are in
``runs/signoff/oitc_slice.txt``.

=============================== =================================================
figure                          value
=============================== =================================================
setup slack, SS                 +37.3 ps
hold slack, FF                  +9.8 ps
clock latency, skew, port skew  228, 55, 44 ps (SS)
clock slew at TT                35 ps
cells (synthesis)               27,707 of 56,000 planned as the ceiling
utilisation                     64.2% (cells, taps and macros over the core)
power                           87.9 mW, of which the 16 register files 79.7 mW
static drop                     0.52% of 0.63 V, against the slice's share of 1.5%
wire length                     310,173 um
=============================== =================================================

Notes from the run that bound these figures:

- Paths that touch the register files rest on their typical-only timing views, and the
  register files' power on their Liberty. Both are estimates. Each register file came to
  4.98 mW at the workload's activity, above the 2 mW that the requirements assume, so no
  power was added for the drop.
- The DRC deck ran on 36 of the die's 168 windows, and 27,165 markers of 11 rules that stock
  blocks also break were not judged. LVS traced metal and vias to the cells' pins, because the
  kit has no LVS deck.
- The ``rtl`` check rests on 20,000 random cycles for 152 of 23,059 compare points (tail merge
  results), and equivalence compares functional mode only, with ``scan_en`` at 0.
- Mutants 20, 102 and 112 survive, within both bars. The testbench notes give the reason each
  cannot be seen at the top's ports.

Utilisation was 52.7% at placement, where the floorplan check holds it to the planned 52%.
The clock tree, the 4,954 hold buffers and timing repair take it to 64.2% at the end.
