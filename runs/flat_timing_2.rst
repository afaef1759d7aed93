Flat timing, run 2
==================

Flat timing now reads the parasitics that each level's sign-off run extracted
(``build/signoff/oitc_top/parasitics`` and ``build/signoff/oitc_slice/parasitics``, SS for setup and FF
for hold), where run 1 read the layout flow's. The netlists are those of Top routing, run 8 and of the
slice as rebuilt for Slice sign-off, run 3, from the clean build folder of commit e584862. The slice's
netlist is linked under all four instances and its SPEF read once for each ``u_sliceN``.

Cause of the 25 ps
------------------

Run 1 gave +15.4 ps on the top's worst path where Top sign-off, run 4 gave +40.3 ps on the same path.
Run 1 read the flow's SPEF of the top, while sign-off extracts its own, so the two sides timed different
wires. Reading sign-off's extraction removes that difference: the top's worst path in this run is
+35.3 ps, within 1 ps of the +36.3 ps that Top sign-off, run 6 gives the top on the same layout.

Port reference
--------------

The first run on sign-off's parasitics failed hold at FF by -3.3 ps, on the output ``frag3_ready``
from ``u_intake.g_link[3].u_buffer.frag_ready``. The port delays of the top's constraints refer to the
register at the mean clock arrival (``at_mean_arrival``). In a flat session that mean takes in the
slices' 27,600 registers as well, which are clocked some 35 ps later than the top's own, and the
reference became a register inside ``u_slice1``. Since Top routing, run 8 puts every port register on
the early port head, the output ports' hold was judged against a clock that the top's own timing and
sign-off never use. The port budgets are the top's, so the flat run must refer them to the same
register. ``flow/flat/port_reference.tcl`` now links the top with the slice's timing view, as the top's
own timing does, asks for the register at the mean arrival of each clock, and the flat session reads the
constraints with that register in place of the call. The summary prints the register used.

Results
-------

``make flat-timing`` (``build/flat/summary.txt``), each mode and corner in a session of its own:

====== ====== ====== ======== ======== ======== ========= =============
mode   corner check  worst    top      slices   crossing  unconstrained
====== ====== ====== ======== ======== ======== ========= =============
func   SS     setup  +34.2 ps +35.3 ps +34.2 ps +206.7 ps 0
func   FF     hold   +9.0 ps  +9.0 ps  +9.8 ps  +17.0 ps  0
shift  SS     setup  +4452 ps +4452 ps +8923 ps +7072 ps  0
shift  FF     hold   +9.0 ps  +9.0 ps  +9.8 ps  +17.0 ps  0
====== ====== ====== ======== ======== ======== ========= =============

::

    func at ff: clocks clk 1111.0 ps, l2_clk 909.0 ps
      worst 9.0 ps from u_reset.u_request_sync.stage2$_DFF_P_/QN to u_reset.u_request_sync.stage1$_DFF_P_/SI, inside one level
      crossings worse than both levels' own worst: none
      port delays refer to g_channel[0].u_fifo.u_macro/rclk, u_residency.free_slot_q[0]$_DFF_P_/CLK

The worst setup path lies inside every slice (``g_lane[0].u_lane.tail_bypass5`` to ``tail_result[22]``,
+34.2 ps, against +37.3 ps in the slice's own sign-off; the 3.1 ps between them were not traced). The worst crossing at SS is a slice's ``drain_valid`` into a credit receiver's clock gate
(+206.7 ps), and at FF the scan input ``scan_in[0]`` into ``u_slice0`` (+17.0 ps). No crossing is worse
than the worst path inside either of its levels.

=================================  =====================  =====================
figure                             run 1 (flow SPEF)      run 2 (sign-off SPEF)
=================================  =====================  =====================
setup, worst, SS                   +15.4 ps (top)         +34.2 ps (slices)
setup, top, SS                     +15.4 ps               +35.3 ps
hold, worst, FF                    +8.1 ps                +9.0 ps
worst crossing, SS / FF            +106.1 / +48.8 ps      +206.7 / +17.0 ps
=================================  =====================  =====================

Run 1 was on the layout of Top routing, run 5, so its top figures differ by that layout as well.

Decal revision
--------------

``make flat-timing-eco`` runs the same sessions on the base top's netlist with the decal revision's
slice netlist under all four instances, on the parasitics of Decal revision: slice sign-off, run 1 and
Decal revision: top sign-off, run 1 (``build/flat_eco/summary.txt``):

====== ====== ====== ======== ======== ======== ========= =============
mode   corner check  worst    top      slices   crossing  unconstrained
====== ====== ====== ======== ======== ======== ========= =============
func   SS     setup  +20.6 ps +35.3 ps +20.6 ps +205.8 ps 0
func   FF     hold   +9.0 ps  +9.0 ps  +9.8 ps  +17.0 ps  0
shift  SS     setup  +4452 ps +4452 ps +8910 ps +7072 ps  0
shift  FF     hold   +9.0 ps  +9.0 ps  +9.8 ps  +17.0 ps  0
====== ====== ====== ======== ======== ======== ========= =============

The worst setup path is the insertion loop of lane 2 inside each slice, which the revision's patch
lengthened (+26.7 ps in the slice's own sign-off; the 6.1 ps between the two were not traced). No
crossing is worse than the worst path inside either of its levels.

Check seen failing
------------------

``make flat-timing-bad`` runs ``func`` at SS with ``clk`` cut to 70% (777.7 ps) and passes only when the
summary fails. It failed as required, at -299.1 ps. The session with the flat design's own mean as the
reference, above, is the case in which the port reference decides the result.

Not covered
-----------

- Hold at SS, setup at FF and the TT corner were not run. One set of RC rules serves both corners.
- 36 drivers have no parasitics, and none of them drives a load (adder carry outputs and clock head
  nets).
