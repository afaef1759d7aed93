Decal revision: top sign-off, runs 1 to 3
=========================================

``signoff run signoff/oitc_top_eco.toml -j 4 --record`` on the base top of Top routing, run 8 with the
slices of Decal revision: slice ECO, run 2 (``make top-eco`` at commit 36a991b). The top's DEF,
database, netlist, LEF, SPEF and SDC are copies of the base top's. Its GDS is merged again with the
revision's slice layout, and its timing views are written again over the revision's slice views.

A first run at commit f167ad6 read the base top's own DEF and failed one check, ``frozen``, with every
other check passing::

    ERROR frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself

The check refuses a start whose layout equals the final one, whatever the file (the DEF copy in the
revision's folder gave the same error), and it cannot read the router's database as a start
(``incompatible database schema revision 0.139 > 0.129``). The revision's top is the base top's layout
unchanged, as the requirements ask, so the check cannot serve this level. It stands in
``signoff/pending`` as a ``tool:`` row, and ``make frozen-top-eco`` stands in for it: the revision's
DEF, netlist, LEF and SPEF equal the base top's byte for byte, and ``make frozen-top-eco-bad``, the same
comparison with one instance of the DEF moved by one site, fails.

Run 1, on the configuration with the pending row, ended SIGNOFF OPEN in 63 minutes with 30 checks
passed and the frozen item open, and wrote the revision's figures to ``runs/signoff.csv``. Its check
lines are in ``runs/signoff/oitc_top_eco.txt``::

    OPEN  frozen       0 of 1 items passed, 6 s
    figures: ... power_mw=374.92 period_ns=1.111 setup_slack_ns=0.036279 hold_slack_ns=0.009012 ...
    SIGNOFF OPEN oitc_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record

=====================================  ======================  ======================
figure                                 base top, run 6         decal revision, run 1
=====================================  ======================  ======================
setup at SS, worst                     +36.3 ps                +36.3 ps
hold at FF, worst                      +9.0 ps                 +9.0 ps
port skew ``clk``, ``l2_clk`` at SS    37.1 ps, 25.4 ps        37.1 ps, 25.4 ps
static drop VDD, VSS                   0.80%, 0.73%            0.80%, 0.73%
power at TT, workload run              374.9 mW                374.9 mW
cells of all levels                    130,287                 130,331
=====================================  ======================  ======================

The testbench, gate simulation, coverage and mutants passed on the revision's RTL and netlists, LVS and
DRC on its merged GDS, and the equivalence checks on the top's netlist beside the revision's slices.

Estimates and what was not checked
----------------------------------

Setup and hold on paths through the FIFO register files and the header SRAM rest on their typical-only
views, derated by 10% on each side, and power and drop on their typical Liberty power, so these
figures are estimates in that respect. The DRC deck ran on 225 of the top's 1,122 windows. In run 1 the
frozen check did not run, for the reason above.

Runs 2 and 3
------------

Run 2, a release run on the configuration of run 1, ended SIGNOFF FAIL with 31 checks passed and
``frozen`` failed, since an open item fails a release by rule.

The frozen check was then tried again with the base top's routed and repaired layout as its start
(``build/oitc_top/route/eco.def``), the last stage before the base top's final one, which only adds
filler cells. The check read it and passed its seven items with nothing changed::

    PASS  frozen       7 of 7 items passed, 54 s
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The configuration takes that start from commit f96e62e on, and the pending row is gone. Run 3,
``signoff run signoff/oitc_top_eco.toml --release -j 4`` at that commit on the same build, ended SIGNOFF
PASS in 70 minutes with the figures of run 1. Its check lines are in ``runs/signoff/oitc_top_eco.txt``::

    PASS  frozen       7 of 7 items passed, 74 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS oitc_top_eco: 32 passed; not applicable: antenna, faults

``make frozen-top-eco`` stays as a stricter own check: it compares the whole final DEF, filler cells
included, with the base top's, and its bad case fails.
