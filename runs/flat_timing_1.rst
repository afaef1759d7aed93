Flat timing, run 1
==================

``make -j4 flat-timing`` on the routed top of Top routing, run 5, at commit b2d58e8
(``build/oitc_top/views/oitc_top.v`` and ``oitc_top.spef``), and the routed slice of Slice routing,
run 3 (``build/oitc_slice/final/oitc_slice.v`` and its SPEF). The slice netlist is linked
as a module under all four instances, and the slice's SPEF is read four times, once for each
``u_sliceN``. The constraints are ``constraints/oitc_top/func.sdc`` and ``shift.sdc`` with their own
5% derates, and 10% on the slice's register files as the slice's constraints give them. Each mode and
corner ran in a session of its own, about 11 s each.

Results
-------

====== ====== ====== ======== ======== ======== ========= =============
mode   corner check  worst    top      slices   crossing  unconstrained
====== ====== ====== ======== ======== ======== ========= =============
func   SS     setup  +15.4 ps +15.4 ps +28.3 ps +106.1 ps 0
func   FF     hold   +8.1 ps  +8.1 ps  +10.0 ps +48.8 ps  0
shift  SS     setup  +4367 ps +4367 ps +8917 ps +6945 ps  0
shift  FF     hold   +8.1 ps  +8.1 ps  +10.0 ps +48.8 ps  0
====== ====== ====== ======== ======== ======== ========= =============

The worst paths lie inside one level. At SS in ``func`` it is the top's
``u_intake.g_link[3].u_buffer.u_head.q[262]`` to ``u_crossbar.in_data[110]`` (+15.4 ps), and inside
each slice ``g_lane[0].u_lane.tail_bypass5`` to ``tail_result[22]`` (+28.3 ps), as in each level's own
analysis. At FF the worst hold is a scan hop inside the top's link 0 skid buffer (+8.1 ps), and inside
every slice ``g_lane[2].u_lane.tail_read_node_q[11]`` to ``tail_read_node_q[22]/SI`` (+10.0 ps,
against +9.8 ps in the slice's own sign-off).

Paths across the hierarchy, worst of some pairs of levels at SS in ``func``:

=========== =========== ========= ==========================================================
from        to          slack     path
=========== =========== ========= ==========================================================
top         u_slice0    +106.1 ps ``scan_in[2]`` to a scan input inside ``u_slice0``
top         u_slice3    +228.7 ps ``u_crossbar.in_data[920]`` to ``u_slice3/beat[86]``
u_slice0    top         +216.2 ps ``u_drain.drain_valid`` to a credit receiver's clock gate
u_slice0    u_slice1    +459.3 ps scan hop from ``u_slice0`` into ``u_slice1``
=========== =========== ========= ==========================================================

At FF the worst crossing is ``u_slice2/u_drain.drain_data[40]`` to a credit receiver entry
(+48.8 ps). No crossing is worse than the worst path inside either of its levels.

``make flat-timing-bad`` runs ``func`` at SS with ``clk`` cut to 70% (777.7 ps) and passes only when
the summary fails, which it did (-317.9 ps).

Not covered
-----------

- The port delays refer to the register at the mean clock arrival of all registers, which in a flat
  run includes the slices' 27,644 and lies inside a slice. Port paths are therefore about 15 ps apart
  from the top's own analysis, which takes the top's registers alone.
- Hold at SS, setup at FF and the TT corner were not run. One set of RC rules serves both corners.
- 25 drivers without parasitics drive nothing (adder carry outputs and ``l2_clk_port_head``).
