Four-slot flat timing, run 1
============================

``make SLOTS=4 flat-timing`` timed the four-slot top (Four-slot top routing, run 1, build J) with its
four slices linked from the routed slice netlist (Four-slot slice, run 5), on the parasitics that the
sign-off runs extracted: Four-slot top sign-off 1 for the top and Four-slot slice sign-off 4 for each
slice. Each mode and corner took about 5 seconds.

::

    mode   corner check     worst      top   slices  crossing unconstrained  seconds  result
    func   ss     setup      48.5     48.6     48.5     140.1             0        5  pass
    func   ff     hold        5.0      5.0     13.0      14.8             0        5  pass
    shift  ss     setup    4455.4   4455.4   8937.5    6979.1             0        4  pass
    shift  ff     hold        5.0      5.0     13.0      14.8             0        5  pass

No path across the boundary is worse than both levels' own worst. At FF the slices' earliest inputs and
the holds that the top needs from their outputs, against each slice's mean register clock:

========== ================== ================================== ======================================
slice      mean register clock earliest input                     outputs held to
========== ================== ================================== ======================================
u_slice0   402.9 ps           +42.9 ps (``in_data[161]``)         -71.0 ps (``drain_data[5]``)
u_slice1   381.7 ps           +34.9 ps (``in_data[207]``)         -17.5 ps (``drain_data[5]``)
u_slice2   385.6 ps           +30.0 ps (``in_data[218]``)         -28.0 ps (``drain_data[57]``)
u_slice3   405.5 ps           +44.5 ps (``in_data[92]``)          -51.8 ps (``drain_data[29]``)
========== ================== ================================== ======================================

These are the four-slot slice's least port delays taken from its own top. The earliest input over the
four placements is +30.0 ps, so the least input delay of +20 ps keeps 10 ps of margin, the margin of
release 1.1's rule. The latest hold that the top needs from an output is -17.5 ps, which the least
output delay of -16 ps covers by 1.5 ps. Both figures stay as release 1.1 set them.

``make SLOTS=4 flat-timing-bad`` ran the same sessions with the core clock at 70% of its period, and the
check failed as it must (``result: FAIL``, exit 0 of the target).

The decal revision's flat timing (``make SLOTS=4 flat-timing-eco``) was not run here.
