Top routing, runs 6 and 7
=========================

The layout flow had read the lockup latches' crossing into ``l2_clk`` as a false path, where sign-off
reads a bound of one ``l2_clk`` period with hold left out, because the bound had cost 25 ps of setup in
Top routing, run 4. Run 6 removed that flow-only branch from ``constraints/oitc_top/func.sdc`` and the
``::layout_flow`` setting, so that the layout is built against the constraints that sign it off. The
RTL, synthesis netlist, floorplan and settings were those of run 5.

Run 6 missed setup by 50 ps in the flow, as run 4 had. The whole ``clk`` tree came out about 90 ps
later than in run 5, and the extra latency reached the input-port paths through the derates:

======================================= ================ ================ ================
item                                    run 5            run 6            run 7
======================================= ================ ================ ================
slice branches at global route, first   --               478.5 to 521.7   478.5 to 521.7
slice branches at global route, last    530.5 to 532.5   601.9 to 607.0   (round undone)
``clk`` at the slice pins (routed)      487.1 ps         571.6 ps         495.4 ps
``clk`` top registers, mean (SS)        689.4 ps         776.3 ps         675.1 ps
port hold cells of the routed ECO       1,005            559              --
setup at SS (flow)                      +15 ps           -50 ps           +5 ps
hold at FF (flow)                       +8 ps            +9 ps            +9 ps
======================================= ================ ================ ================

The cause was not the bound itself, whose paths have some 820 ps to spare. At global route the flow
evens out the four slice branches on the routed estimate, and each round adds a delay cell to every
branch more than 25 ps behind the latest and routes again. The new routes move the other branches too,
so in run 6 the latest branch went from 521.7 to 541.0, 596.6 and 604.7 ps over six rounds, with no
cell of its own, and the group balancing then delayed the top's registers to follow the slices. The
bound only changed the placement a little from the scan stage on, which set off this ratchet. The same
mechanism explains run 4 and the 35 ps by which the RTL change of commit 6a3b7ed moved the tree.

The fix is in ``flow/top/clock_tree.tcl``: a round after which the latest branch is later than before,
by more than the tolerance, is taken back, and the evening out stops there. The routed ECO still evens
out the branches on extracted wires afterwards. Run 7 took its first round back (521.7 to 541.0 ps)
and met setup in the flow with the sign-off constraints. The worst path of run 6 was an input port
path (``frag3_data[262]`` to ``u_intake.g_link[3].u_buffer.u_head.q[278]``, five hold cells, -49.7 ps),
and that of run 7 a path inside the top (``u_intake.g_link[0].u_buffer.u_head.q[266]`` to
``u_crossbar.in_data[335]``, +4.9 ps).

Run 7 was not signed off. Its layout was replaced by that of run 8 (Top routing, run 8), which adds the
port register change of the same flow to it.
