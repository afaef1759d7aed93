Top sign-off, run 2
===================

Two whole runs of ``signoff run signoff/oitc_top.toml -j 4 --record`` on the rebuilt top of Top
routing, run 3, with the slice of Slice sign-off, run 1.

The first, at commit 12448ea, was stopped after 26 minutes, once its timing had reported. Drop,
LVS, equivalence and the RTL check passed, and so did every other check that reported, but hold at
FF missed by 6.7 ps on five paths from ``scan_in`` to ``u_slice0``'s scan inputs, in both modes::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.006715 ns (at least 0), scan_in[2] to u_slice0/scan_in[2]; 5 of 14728 endpoints miss

With the slices now at the head of each chain, these pins take ``scan_in`` with no top flop between.
The port's delay counts from the register at the mean clock arrival, which sign-off put at 310 ps and
the flow at 328 ps, and the slice pin's clock came 14 ps later at sign-off than in the flow: the flow
read +27 ps on the same path. The routed ECO now keeps 35 ps of hold on every path from an input
port (8 hold cells, commit 44dc547).

The second, at commit 44dc547, ran to its end in 60 minutes, most of it in the constraint audits
(``clocks``, ``sdc``, ``constrained`` and ``exceptions`` report together after 56 minutes). Every
check passed but one::

    FAIL  constrained  18 of 19 items passed
            fail crossings/func: clk to l2_clk: no bound on the paths to g_channel[0].u_read.g_queue[0].u_entry.q[26]$_DFF_P_/SI, ... and 6 more
    SIGNOFF FAIL oitc_top (not signed off): 29 passed; failed: constrained

The eight paths run from the lockup latches into the first ``l2_clk`` flop of each chain, which the
functional constraints had set false. A crossing must keep a bound, so the constraints now bound it to
one ``l2_clk`` period with hold left out, as they bound the other crossings (commit cdb98a8, and Top
routing, run 4, for what that change did to the layout flow).

Figures of the second run
-------------------------

=============================== ==========================================================
setup at SS                     +27.9 ps (``u_residency.g_entry[10].u_tile.q[1]`` to
                                ``u_crossbar.in_data[821]``)
hold                            +1.5 ps worst over the corners and modes
port skew ``clk``, ``l2_clk``   52.6 ps (limit 55.6), 9.9 ps (limit 45.5) at SS
clock slew at TT                38.6 ps (limit 60)
power                           374.8 mW at TT on the workload run, each slice at 87.87 mW
static drop                     0.79% VDD (FIFO 0), 0.78% VSS (header SRAM's clock leaf)
mutants                         30 of 30, control 19 of 20 (survivor 94, as at the slice)
DRC                             225 of 1,122 windows, no marker beyond a stock block's
=============================== ==========================================================
