Top routing, run 8
==================

Run 8 is the layout of the top that both revisions are signed off on. It is run 7 (Top routing, runs 6
and 7) with one change to the ``clk`` tree, aimed at the port skew, which was the design's thinnest
margin: 53.1 ps against a limit of 55.6 ps at SS in Top sign-off, run 4.

Cause
-----

The clock report of run 5 showed the spread among the port registers coming from two groups. The
registers that capture an input port behind a clock gate hung on the port head, but the ungated ones
and the registers that launch the output ports hung on the ordinary register leaves. Those leaves are clocked later than the port head, because the
register group follows the slices' 230 ps insertion. The latest port register of run 5 was 51.5 ps
behind the earliest in the flow's own measure.

Fix
---

``flow/top/cts.tcl`` now puts every port register on the port head, gated or not, and launching
registers of the output ports too. After the tree is built, the port head's leaves are evened out with
delay cells (``clock_balance_leaves`` in ``flow/top/clock_tree.tcl``) in rounds that are kept only
while the spread narrows. In run 8 the first round widened the spread and was taken back, so the
leaves stand as the tree builder placed them. The layout was rebuilt from the clean build folder of
commit e584862 with the same figures, which shows that the flow repeats at four threads.

From the clock report of the final database (``build/oitc_top/final/clocks.txt``)::

    clk late sinks 6134 insertion_ps min 622.0 max 699.4 mean 657.5 skew_ps 77.4 port_registers_apart_ps 35.5 u_intake.g_link[0].u_buffer.u_skid.q[33]$_DFF_P_/CLK
    clk early sinks 6134 insertion_ps min 284.3 max 332.5 mean 310.3 skew_ps 48.2 port_registers_apart_ps 25.9 u_intake.g_link[2].u_buffer.u_skid.q[44]$_DFF_P_/CLK
    slice_pins spread_ps 4.2 mean_ps 462.2

Results
-------

======================================= ================ ================ ================
item                                    run 5            run 7            run 8
======================================= ================ ================ ================
port registers apart, late (flow)       51.5 ps          35.6 ps          35.5 ps
port registers apart, early (flow)      --               31.1 ps          25.9 ps
``clk`` at the slice pins (routed)      487.1 ps         495.4 ps         462.2 ps
port hold cells of the routed ECO       1,005            --               375
setup at SS (flow)                      +15 ps           +5 ps            +16 ps
hold at FF (flow)                       +8 ps            +9 ps            +10 ps
port skew ``clk`` at SS (sign-off)      53.1 ps          not signed off   37.1 ps
port skew ``l2_clk`` at SS (sign-off)   9.3 ps           not signed off   25.4 ps
setup at SS (sign-off)                  +40.3 ps         not signed off   +36.3 ps
hold at FF (sign-off)                   +8.1 ps          not signed off   +9.0 ps
======================================= ================ ================ ================

The sign-off figures of run 5 are those of Top sign-off, run 4, and those of run 8 come from Top
sign-off, run 6.

Sign-off's clock check now finds the latest port register 37.1 ps from the mean of the 2,237 port
registers on ``clk``, against the limit of 55.6 ps, where run 5 had 53.1 ps::

    port_skew/func/SS/clk : 0.037069 ns (at most 0.05555), u_intake.g_link[0].u_buffer.u_skid.q[33]$_DFF_P_/CLK at 0.576, mean 0.6131; 0 of 2237 port registers over
    port_skew/func/SS/l2_clk : 0.025431 ns (at most 0.04545), g_channel[1].u_read.queue_count[0]$_SDFF_PP0_/CLK at 0.312, mean 0.3374; 0 of 153 port registers over

Two figures lost against run 5. Setup at SS is 4.0 ps below Top sign-off, run 4, within the 2% of the
period that the record allows, and the port skew of ``l2_clk`` rose from 9.3 to 25.4 ps against its
limit of 45.5 ps. The same change hangs the ``l2_clk`` port registers on that clock's port head,
which is the likely cause, though it was not traced. Hold
gained 0.9 ps and the port hold cells fell from 1,005 to 375. The change was kept because the design's
thinnest margin grew from 2.5 ps (``clk`` port skew) to 18.5 ps (the same figure), and the ``l2_clk``
port skew keeps 20.1 ps.

The worst setup path is inside the top, from a link's head register to the
crossbar (``u_intake.g_link[1].u_buffer.u_head.q[270]`` to ``u_crossbar.in_data[145]``).

Not checked
-----------

The leaf balancing of the port head has not yet kept a round in any run, so its effect is unmeasured.
The flow's port spread is the flow's own measure on the extracted wires, and only sign-off's figure is
judged.
