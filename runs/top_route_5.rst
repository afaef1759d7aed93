Top routing, run 5
==================

The top rebuilt from synthesis at commit 6a3b7ed, and its routed ECO again at commit b2d58e8, after the one RTL change that the reset
simulation called for: ``l2_<c>_last`` now loads 0 when the output register takes no word
(``rtl/oitc_fifo_read.sv``). Before it, ``make reset-x`` failed with both last flags unknown from
the fourth ``l2_clk`` cycle after an L2 reset. Synthesis gave 19,507 cells (19,524 before). The flow
is that of run 3 with the constraints of commit cdb98a8 (Top routing, run 4). The slice is
unchanged.

============================= ==============================================
overflow, router violations   0 and 0
setup, hold (flow)            +15 ps at SS, +8 ps at FF after the routed ECO
port hold cells (routed ECO)  1,005, against 8 in run 3
``clk`` at the slice pins     480.0 to 490.4 ps, against the slice's 229.6 ps insertion
``clk`` top registers         637.8 to 737.9 ps (SS), skew 100 ps
``l2_clk`` registers          326.0 to 355.3 ps (SS), skew 29 ps
north band, busiest cut       M4 50.6% at x 368.1 um (global route)
============================= ==============================================

The small change of the netlist moved the tree: the slice branches came out about 35 ps later
than in run 3, the top's registers followed them, and so the ports' reference register moved
later too. The routed ECO then found 1,005 paths from the fragment link inputs to the link heads
under its 35 ps hold margin at FF and gave each a hold cell. After it, 5 port paths remain under
35 ps (the least at 34.7 ps) and none under 20 ps.

A first whole sign-off of this layout, stopped after its timing had reported, failed ``electrical``
on one net::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer343/A 0.4068 ns (at most 0.32), load_slew4764/Y 0.4026 ns (at most 0.32)

An 84 um wire was driven by ``load_slew4764``, which hold repair had made an ``HB1xp67``. The ECO's
slew step could not upsize it, since a hold cell has no larger size, and it ran before the port hold
cells were placed. The step now runs last and puts a ``BUFx4`` beside such a driver to take the
wire (commit b2d58e8): the flow then reads 293 ps at worst against its own bar of 288 ps (10% under
the limit), on two pins whose drivers it does not change, one of them a slice's ``scan_out``.
Sign-off judged this layout in Top sign-off, run 4.
