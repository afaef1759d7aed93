Revision proof, run 1
=====================

``make -j3 revision`` on the RTL frozen at commit 6a3b7ed, with ``flow/revision/`` and
``flow/revision.mk`` as committed with this record, each proof on one core. It compares commit e02b3fb with its parent as sequential miters of the two RTL
versions (doc/loop.rst, section on e02b3fb), where the equivalence job of Loop restructurings, run 1
gave no answer after about 2,500 s in either direction.

=========================  ===========  =======================  ===============================================
target                     parent       flops in the miter       result
=========================  ===========  =======================  ===============================================
``revision-lane``          e02b3fb^     2,550                    equivalent, 73 s
``revision-lane-bad``      altered      2,550                    not equivalent in cycle 3, 0 s (passes)
``revision-slice``         e02b3fb^     13,664                   equivalent, 728 s
``revision-slice-bad``     altered      13,664                   not equivalent in cycle 5, 1 s (passes)
``revision-slice-cut``     e02b3fb^     lanes cut out            equivalent, 97 s
``revision-slice-cut-bad`` drain alt.   lanes cut out            not equivalent in cycle 8, 0 s (passes)
=========================  ===========  =======================  ===============================================

The times include a bounded search of 60 s ahead of each proof. Lines of ``build/revision/slice/prove.log``::

    revision: old side flop bits: 1122 set by 2 reset cycles, 5621 unknown and shared, 162 unknown and its own
    revision: new side flop bits: 1182 set by 2 reset cycles, 5621 unknown and shared, 106 unknown and its own
    revision: miter of 103 compared outputs and 13664 flops
    revision: oitc_slice: equivalent (scorr, 728 s)

and of the altered parent's::

    revision: counterexample: cycle 5: drain_credit=0 in_valid=0 rst_n=0 scan_in=0, differs at g_lane[0].u_lane.g_slot[0].u_list.u_macro.wdata_in

Two other methods were tried on the way and did not decide: property-directed reachability on the lane
stopped undecided at frame 6 after 600 s, and ``dprove`` alone proved the lane in about 45 s but left
the cut slice undecided after 131 s. Signal correspondence by induction over four cycles (``scorr -F 4``)
reduced each equal miter to no latches and no gates.

Two probes outside the targets show the limits of the result. With ``scan_en`` free, the slices differ
at ``drain_data`` in cycle 9. With every bit that the reset leaves unknown free on each side (reset
held three cycles from an arbitrary state), the lanes differ at ``copy_count`` in cycle 3. Neither
probe was traced further to a port whose valid flag is set, so either may or may not be seen by a
user of the unit. The proof therefore holds in functional mode and from start states in which
registers of the same name agree.
