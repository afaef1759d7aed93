Top routing, run 4
==================

A rebuild of the top with one change to ``constraints/oitc_top/func.sdc``: the false path from the
scan lockup latches into ``l2_clk`` became a bound of one ``l2_clk`` period with hold left out, as
sign-off's ``constrained`` check asks of every crossing (Top sign-off, run 2). The layout flow read
the bound from the scan stage on. Nothing else changed, and synthesis gave the same netlist.

==================================== ================== ==================
item                                 run 3              run 4
==================================== ================== ==================
``clk`` at the slice pins (routed)   452.8 to 456.2 ps  567.8 to 574.6 ps
``clk`` top registers, mean (SS)     645.0 ps           791.6 ps
port hold cells of the routed ECO    8                  1,504
setup at SS (flow)                   +18 ps             -25 ps
hold at FF (flow)                    +10 ps             +10 ps
==================================== ================== ==================

The scan stage's DEF already differed from run 3's, and at the tree the slice branches came out
about 25 ps later, which the balancing carried through the whole tree. The lockup paths themselves
have some 820 ps to spare. The mechanism was not traced further. The constraints now give the bound
to every reader but the layout flow, whose scripts set ``::layout_flow`` and keep the false path. A
rebuild at commit cdb98a8 gave run 3's layout again, figure for figure (judged in Top sign-off,
run 3).
