Make sign-off, run 4
====================

``make signoff`` from a clean clone under ``/var/cache``, with a build folder of its own and nothing
built before, at the default four threads for the layout steps and for each sign-off run. It is the
first whole run with both sizes, which ``make signoff`` builds side by side: the three-slot levels in
one make and the four-slot levels in another. Nothing else ran on the machine apart from the short
sessions of Port insertion, run 1. The times come from a time stamp on each line of the log.

First attempt, commit 1b68a96
-----------------------------

The four-slot make stopped one second after it started::

    make[3]: *** No rule to make target 'build/oitc_slice/synth/synth.v', needed by 'build/oitc4_slice/floorplan/floorplan.stamp'.  Stop.

The layout flow exports the slice's netlist path, and the three-slot make above it had set it to the
three-slot netlist. The four-slot make took that value from its environment, because the path was a
default (``?=``). In a checkout that holds a three-slot build, the same run would have laid out the
four-slot slice from the three-slot netlist without an error. The top's netlist, the slice views and
clock file that the top reads, and the slice's chain report were exported the same way. Commit e3d237b
sets all six from the size alone, so the environment no longer sets them and a command line still does.
The three-slot make was stopped.

Second attempt, commit e3d237b
------------------------------

============================  =======  ========  ==========================================================
step                          start    minutes   result
============================  =======  ========  ==========================================================
``make slice``                15:57    4         both sizes: GDS and views
``signoff-slice``             16:01    30        SIGNOFF PASS ``oitc_slice``, 28 checks, ``record`` 16 of 16
``signoff-slice``, 4 slots    16:01    34        SIGNOFF PASS ``oitc4_slice``, 28 checks, ``record`` 16 of 16
``make top``                  16:31    11        GDS and views
``make top``, 4 slots         16:36    11        GDS and views
``signoff-top``               16:42    101       SIGNOFF FAIL ``oitc_top``: 25 checks passed; ``clocks``,
                                                 ``sdc``, ``constrained``, ``exceptions`` and ``record``
                                                 failed
``signoff-top``, 4 slots      16:46    107       SIGNOFF FAIL ``oitc4_top``, the same five checks
============================  =======  ========  ==========================================================

The four checks that failed share one session, the audit of the constraints at SS in functional mode.
At both tops it was still running when sign-off's time-out of 60 minutes ended it::

    ERROR clocks       0 of 1 items passed, 4495 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/oitc_top/timing/func/SS/audit.log

``record`` failed only because those checks measured nothing::

    FAIL  record       12 of 13 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

Every figure that was measured equals ``runs/signoff.csv``: setup +52.7 ps and hold +7.3 ps at the
three-slot top with 374.1 mW, and +53.8 ps, +5.0 ps and 454.4 mW at the four-slot top. In every
earlier sign-off run of these tops the audit ended within the time-out. Here the two tops were signed
off at the same time, and each audit took longer than 60 minutes. Commit c6912e8 gives the four
top-level sign-off files ``patience = 2``, which doubles every time-out. With both tops failed,
``make signoff`` ended with exit status 2 after 156 minutes, before the own checks and the decal
revision.

Top sign-off 15 and Four-slot top sign-off 3, commit c6912e8
--------------------------------------------------------------

In the same build, with the clone brought to commit c6912e8 (``patience = 2``) and nothing rebuilt,
``make signoff-top`` and ``make SLOTS=4 signoff-top`` ran side by side again from 18:34, as in the
attempt above:

=============================  ========  ==================================================================
run                            minutes   result
=============================  ========  ==================================================================
Top sign-off 15                117       SIGNOFF PASS ``oitc_top``, 30 checks, ``record`` 17 of 17
Four-slot top sign-off 3       129       SIGNOFF PASS ``oitc4_top``, 30 checks, ``record`` 17 of 17
=============================  ========  ==================================================================

The ``lock`` check was not applicable in the clone, which has no locked limits beside it, and its line
is left out of the check lines copied to ``runs/signoff``; no sign-off run was made in the checkout
this time. Their figures equal ``runs/signoff.csv``: setup +52.7 ps, hold +7.3 ps, 374.1 mW, and +53.8 ps,
+5.0 ps, 454.4 mW. The constraint audit took about 91 minutes at the three-slot top and 106 at the
four-slot top, of the 120 that the doubled time-outs allow. The four top-level sign-off files now give
``patience = 3``. Sign-off's clock check reports these port skews in functional mode (ns, with the mean
arrival over the top level's registers that the port budgets count from)::

    oitc_top port_skew/func/SS/l2_clk 0.025733 ns (at most 0.04545), g_channel[1].u_read.u_output.q[0]$_DFF_P_/CLK at 0.3159, mean 0.3417; 0 of 153 port registers over
    oitc_top port_skew/func/SS/clk 0.047761 ns (at most 0.05555), u_intake.g_link[0].u_buffer.u_skid.q[33]$_DFF_P_/CLK at 0.5086, mean 0.5563; 0 of 2237 port registers over
    oitc_top port_skew/func/FF/l2_clk 0.014678 ns (at most 0.04545), g_channel[1].u_read.u_output.q[52]$_DFF_P_/CLK at 0.1863, mean 0.201; 0 of 153 port registers over
    oitc_top port_skew/func/FF/clk 0.035392 ns (at most 0.05555), u_intake.g_link[2].u_buffer.u_skid.q[44]$_DFF_P_/CLK at 0.2772, mean 0.3126; 0 of 2237 port registers over
    oitc4_top port_skew/func/SS/l2_clk 0.031998 ns (at most 0.04545), u_reset.u_ack_sync.stage2$_DFF_P_/CLK at 0.3172, mean 0.3492; 0 of 152 port registers over
    oitc4_top port_skew/func/SS/clk 0.030201 ns (at most 0.05555), u_intake.g_link[3].u_buffer.u_skid.q[56]$_DFF_P_/CLK at 0.6011, mean 0.6313; 0 of 2237 port registers over
    oitc4_top port_skew/func/FF/l2_clk 0.017271 ns (at most 0.04545), u_reset.u_ack_sync.stage2$_DFF_P_/CLK at 0.1908, mean 0.208; 0 of 152 port registers over
    oitc4_top port_skew/func/FF/clk 0.022198 ns (at most 0.05555), u_intake.g_link[3].u_buffer.u_head.q[262]$_DFF_P_/CLK at 0.3282, mean 0.3504; 0 of 2237 port registers over

The four-slot top's port skew figure, 32.0 ps, is therefore that of ``l2_clk``; its ``clk`` port skew is
30.2 ps at SS. The release 2.0 documents had given 32.0 ps as ``clk``'s, and now give 30.2 ps.

Not done in this run: ``make signoff`` whole again, the own checks of both revisions at both sizes,
the decal levels, the hold targets, and a comparison of this build with another, since the checkout's
own build folder was empty on this machine.
