Slice route, runs 2 and 3
=========================

Two reruns of Slice route, run 1, with the same netlist and placement, both
with ``make slice`` and the sign-off groups ``slack,electrical,clocks`` and
``routing,antenna,placement,macros,grid`` on ``final.def``. Run 2 mends the
electrical failure of run 1. Run 3 stops the hold repair in shift mode from
padding ends that already meet hold. Run 3 is the flow of commit 9bbad61 and
the hand-off state, with the GDS and the views in ``build/oitc_slice/final``
and ``build/oitc_slice/views``.

Results
-------

============================== ============== ============== ==============
item                           run 1          run 2          run 3
============================== ============== ============== ==============
setup WNS at SS (sign-off)     +31.3 ps       +37.7 ps       +37.3 ps
setup TNS                      0              0              0
hold WNS at FF (sign-off)      +8.8 ps        +9.8 ps        +9.8 ps
hold WNS at SS, TT             +26.2, +16.6   +32.2, +19.5   +25.6, +17.7
clock latency at SS            228 ps         228 ps         228 ps
clock skew, port skew          55, 44 ps      55, 44 ps      55, 44 ps
clock slew at TT               36 ps          35 ps          35 ps
global route overflow          0              0              0
router violations              0              0              0
area (cells and macros)        9,258 um2      9,244 um2      9,191 um2
utilisation                    56%            56%            56%
electrical                     fail           pass           pass
layout groups                  not run        pass           pass
============================== ============== ============== ==============

Run 3 has 36,308 cells besides fill and taps (16 register files, 452 clock
buffers, 4,954 hold buffers), against 27,723 from synthesis. The slice's die is
139.32 x 119.88 um. The sign-off layout run reported 0 router violations, no
opens or shorts, and a wire length of 310,170 um for run 3 (310,900 for run 2).

From the sign-off report of run 3::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=1.111 setup_slack_ns=0.037343 hold_slack_ns=0.009828

The worst setup path is ``tail_bypass5`` to ``tail_result[38]`` of lane 1,
the overflow merge; the worst hold path at FF is a scan input,
``read_list_q[56]`` to ``result_list[57]/SI`` of lane 2, with 10 ps of hold
margin asked of the repair.

Port buffers
------------

Run 1 failed ``electrical`` on ``in_valid`` and ``drain_credit``, which reach
a clock gate's enable and logic gates straight from their pins. The repair
stage now puts a buffer, kept by ``set_dont_touch``, on each input that meets
anything but registers, buffers and inverters. A first version also looked at
the outputs and buffered 50 ``drain_data`` bits, which sign-off does not ask
for, so only inputs are buffered.

Hold in shift mode
------------------

The hold repair ran once under the functional constraints and once under the
shift constraints. In both repair stages of run 2 the shift pass found no end
that failed, since the functional constraints time the scan inputs as well,
yet in the global route stage it added 618 buffers to ends that met hold
narrowly. The shift mode is now checked after the functional repair and
repaired only where its worst hold slack is negative. In run 3 it read
+10.0 ps after the repair stage and +10.1 ps on the global routes, so no
buffers were added; cell area fell by 53 um2 and sign-off hold was unchanged.

Scan shift
----------

``make scan-shift-slice`` flushes 1,118 random bits through all eight chains
of the routed netlist of run 3 with ``scan_en`` at 1, and finds each chain's
length from the delay at which its output repeats its input: 861 for chain 0
and 862 for chains 1 to 7, as the stitching report gives, with every bit
after that delay correct. ``make scan-shift-slice-cut`` runs the same check on
a copy of the netlist whose chain 3 has the scan input of
``u_drain.buffer_nodes[169]`` tied low; the check fails on chain 3 alone
("no match") and passes the other seven.

Not checked
-----------

- Power and drop, the routed netlist's equivalence with the RTL and the
  remaining sign-off groups were not run.
- The decks were run once on the GDS of run 3 (``--only drc,lvs``) and passed;
  the rule deck covered 36 of the die's 168 windows of 10 um, and 27,165
  markers of the 11 rules that stock blocks also break were not judged.
- The three SPEF files are one extraction written under three names, since
  the platform has one set of extraction rules.
- The views were not read back into a timing run of the top, and their
  figures were not compared with flat timing.
- No ECO stage was needed: no violation remained after routing.
