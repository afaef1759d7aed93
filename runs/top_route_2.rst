Top routing, run 2: sign-off timing
===================================

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on the routed top of Top routing,
run 1, as the layout moved through the changes below. The committed configuration names the
slice by its placed abstract alone, with no timing view, so the runs marked *views* used a copy
of it with the slice's routed LEF, GDS and SS, TT and FF Liberty added (the entry proposed for
the configuration). The runs marked *proposed constraints* also read copies of the top's two
SDC files with the scan changes below.

Results
-------

========================== ============ =================== ==================================
layout                     slice        constraints         result
========================== ============ =================== ==================================
first routed top           views        committed           8 setup misses (lockup latch to
                                                            ``l2_clk`` scan input, -0.628 ns),
                                                            8 output setup misses and 8 output
                                                            hold misses at ``scan_out``
                                                            (-0.332 and -0.116 ns), 459 ports
                                                            without a buffer
ports buffered             views        committed           the same scan misses (-0.527,
                                                            -0.401, -0.037 ns), one port
                                                            without a buffer (``frag3_valid``)
port buffers held          views        proposed            slack passes (36 of 36), 19 pins
                                                            over the slew limit at SS (worst
                                                            0.488 ns for 0.32)
slew repair after the tree views        proposed            slack passes, 2 pins over the slew
                                                            limit (0.372 ns)
routed slew ECO, first     views        proposed            slack passes, 14 pins over slew and
                                                            3 over load (0.756 ns, 32 fF)
routed slew ECO, fixed     views        proposed            slack passes (36 of 36), electrical
                                                            passes (13 of 13)
routed slew ECO, fixed     abstract     committed           electrical passes; 8 lockup setup
                                                            misses (-0.549 ns), 8 output setup
                                                            misses at ``scan_out`` (-0.445 ns),
                                                            1 output hold miss (-0.0003 ns)
========================== ============ =================== ==================================

The last two rows are the layout of commit dc7744e; the last one is the run of the committed
configuration, ``signoff run signoff/oitc_top.toml --only slack,electrical,clocks``. Every other
setup and hold check, in both modes at SS, TT and FF, passed in each run. The ``clocks`` check
had not ended after 25 to 40 minutes of its register audit in the earlier runs, which were
stopped when the layout changed, and had not ended after 45 minutes on the last layout either, so
it has no result: port skew and clock slew at sign-off are unchecked.

Scan constraints
----------------

Each chain ends on ``l2_clk`` registers, but both SDC files time ``scan_out`` on the core clock.
In the functional mode the output then crosses from ``l2_clk`` to ``clk`` as if the clocks were
related, which no delay can meet. In shift the two trees are 320 ps apart at SS, so the output
from an ``l2_clk`` register reaches the port before the ``clk`` register that the output delay
counts from, and hold fails. The functional mode also times the lockup latches (on ``clk``) into
the scan input of the first ``l2_clk`` register of each chain: that register takes the scan
input only while ``scan_en`` is high, which is the shift mode, where both clocks are timed
together. The proposed constraints time ``scan_out`` on ``l2_clk`` in both modes, and in the
functional mode drop the paths from the lockup latches to ``l2_clk``. With them every slack
check passes. The layout flow reads the same functional lines from flow/top/func_scan.sdc.

Electrical
----------

Sign-off wants a buffer on every port that switches. ``buffer_ports`` now runs after stitching,
and the port buffers are held against repair, which had taken out the one on ``frag3_valid``.

Slews over the limit appeared after routing on nets that setup repair on the global route had
stretched over 100 um (``_20101_``, an INVx2, driving ``rebuffer758`` 110 um away: 0.44 ns on the
router's extraction, 0.37 ns at sign-off). Repair after the tree now keeps slew and load 10%
inside their limits, and the routed ECO stage gives the driver of each pin within 10% of the
slew limit a size of twice its drive or more. Its first version took the last name of the cell
family in name order, which is a fractional size, and made the slews worse.

Not checked
-----------

- The top is timed by the slice's views as given, not flat through the slices.
- Paths through the SRAMs rest on their typical views.
