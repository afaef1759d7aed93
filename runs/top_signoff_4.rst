Top sign-off, run 4
===================

``signoff run signoff/oitc_top.toml -j 4 --record`` at commit b2d58e8, on the layout of Top routing,
run 5, with the slice of Slice sign-off, run 2. It ran 59 minutes and ended::

    SIGNOFF PASS oitc_top: 30 passed; not applicable: frozen, antenna, faults, record

Both modes were timed at SS, TT and FF, and every check of Top sign-off, run 2 and run 3 that had
failed passes here: ``levels`` (the slice's own run judged its current GDS), ``constrained`` (19 of 19,
the lockup crossing bounded) and ``electrical`` (13 of 13 after the slew cure). The check lines are in
``runs/signoff/oitc_top.txt``, and the figures in ``runs/signoff.csv``.

=============================== ==========================================================
setup at SS                     +40.3 ps (``u_intake.g_link[3].u_buffer.u_head.q[262]`` to
                                ``u_crossbar.in_data[110]``)
hold at FF                      +8.1 ps (a scan hop inside link 0's skid buffer), both modes
port skew ``clk``, ``l2_clk``   53.1 ps (limit 55.6), 9.3 ps (limit 45.5) at SS
clock slew at TT                28.8 ps (limit 60)
power                           375.2 mW at TT on the workload run, each slice at 87.87 mW
static drop                     0.79% VDD (FIFO 0), 0.73% VSS (header SRAM's clock leaf)
drop of both levels added       1.31% VDD, 1.24% VSS (``make own-checks-top``)
mutants                         30 of 30, control 19 of 20 (survivor 94, as at the slice)
DRC                             225 of 1,122 windows, no marker beyond a stock block's
cells of the top                4,993.5 um2 (19,500 cells from synthesis as counted by sign-off)
=============================== ==========================================================

The port skew of ``clk`` is the figure closest to its limit, 2.5 ps inside it. The DRC ran on a
sample of the windows, as the command does for a die of this size; the others were not checked.
