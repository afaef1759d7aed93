Port insertion, run 1
=====================

``make port-insertion`` (``flow/flat/port_insertion.tcl``), at three and at four node slots, on the
build of Make sign-off, run 4 (a clean clone of commit e3d237b): each top's final layout, its slices'
timing views and the parasitics that the top's sign-off run in that build extracted, with the
functional constraints, in one session for SS and one for FF. The sessions ran on the parasitics of
the top sign-offs of that run's second attempt, and again on those of Top sign-off 15 and Four-slot top
sign-off 3 in the same build, which passed; both gave the figures below, line for line. Each session
ran once the parasitics had been written, while the rest of the sign-off was still running, and read
only.

Each figure is a clock arrival counted from the clock's pin, midway between the early and the late
latency, in ps. "Mean of all registers" is the mean over the top level's registers of the clock that
the constraints' ``at_mean_arrival`` takes: the port budgets and the least port delays count from the
register nearest it. The port registers are those that capture an input port or launch an output port
(``port_register_pins`` in ``flow/top/clock_report.tcl``)::

    oitc_top
    ss clk registers_mean_ps 556.3 port_registers 2237 mean_ps 519.7 min_ps 508.6 max_ps 536.0 spread_ps 27.4
    ss l2_clk registers_mean_ps 341.8 port_registers 153 mean_ps 317.4 min_ps 316.0 max_ps 319.4 spread_ps 3.3
    ff clk registers_mean_ps 312.6 port_registers 2237 mean_ps 285.9 min_ps 277.2 max_ps 294.7 spread_ps 17.4
    ff l2_clk registers_mean_ps 201.0 port_registers 153 mean_ps 187.4 min_ps 186.3 max_ps 190.7 spread_ps 4.4
    oitc4_top
    ss clk registers_mean_ps 631.3 port_registers 2237 mean_ps 620.4 min_ps 601.1 max_ps 652.0 spread_ps 50.9
    ss l2_clk registers_mean_ps 349.4 port_registers 152 mean_ps 327.6 min_ps 317.3 max_ps 332.1 spread_ps 14.8
    ff clk registers_mean_ps 350.5 port_registers 2237 mean_ps 338.2 min_ps 328.3 max_ps 351.3 spread_ps 23.0
    ff l2_clk registers_mean_ps 208.1 port_registers 152 mean_ps 195.6 min_ps 190.8 max_ps 198.6 spread_ps 7.8

The means of all registers are within 0.2 ps of the means in the port skew lines of Top sign-off 15
and Four-slot top sign-off 3 (Make sign-off, run 4), whose register counts are also 2,237, 153 and 152.
The three-slot figures at SS equal the ones that Release 1.1, sign-off and checks measured on release
1.1's layout and sign-off's parasitics (mean of all 6,134 registers 556.3 ps, port group mean 519.7 ps,
earliest port register 508.6 ps). The four-slot top's earliest ``clk`` port register lies 30.2 ps below
the mean at SS.

A first version of the session read the top's netlist instead of its layout, as the flat timing's
reference session does, and gave the same figures to 0.1 ps. The committed version reads the layout, so
that the constraints' mean knows which cells are macros, as in sign-off's own sessions.

On a build folder with no layout and no sign-off parasitics, ``make port-insertion`` stopped with
``port insertion: no view build/oitc_top/final/final.odb`` and exit status 2.

Not done: the early and the late latency of each port register are not given apart, and the decal
tops, whose top-level layout is the base top's, were not measured.
