Revision proof, runs 1 and 2
============================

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

Two probes outside the targets were run. With ``scan_en`` free, the slices differ at ``drain_data`` in
cycle 9, because a scan shift right after reset loads the per-slot base registers under stage flags that
neither side resets. The second probe, reset held three cycles from a power-up state, found the lanes
different at ``copy_count`` in cycle 3. Its log shows 1,244 bits shared by name, so not every unreset
bit was free on each side, as run 1's record first said.

Run 2: power-up start
---------------------

Run 2 added ``--start power-up`` at the slice (``make revision-slice-power-up`` and its bad case),
with every flop bit free before two reset cycles and the data outputs compared only while their
valid is high (``drain_data`` and ``drain_last`` under ``drain_valid``, ``free_slot`` under
``free_valid``). Without a start mapping it failed at a register-file read address in cycle 4. The
replay showed the cause: a free revision state with the close bit of stage 6 set writes the drain
unit's close queue during reset, where the paired parent state has ``valid6`` low and writes nothing,
and a ``DRAIN`` beat that answers no request then reads that queue. The parent state with ``valid6``
high and the same slot behaves as the revision does, so the failure paired two unrelated start states
and is not a difference of the commit. With the revision's stage registers started as the encoding
of the parent's (202 start bits mapped, flow/revision/README.rst), the proof passed::

    revision: 202 start bits mapped, the new side's stage registers from the old side's and the parent's present mask from its counts
    revision: miter of 103 compared outputs and 13696 flops
    revision: oitc_slice: equivalent (scorr, 172 s)

and the altered parent was found different at a register-file write in cycle 7. The six targets of
run 1 were run again on the changed script and passed with the same verdicts (lane 74 s, slice 735 s,
cut slice 87 s).

Runs that gave no answer, each a failure: power-up without the mapping and with the inputs held to the
slice interface (1,524 s), every bit free on each side with the same input rules (1,170 s), the mapping
without the derived present mask (1,801 s), and the mapping from the revision to the parent with the
input rules (1,801 s).

The proofs therefore hold in functional mode (``scan_en`` low), with the register files starting equal,
from any reset start and from any power-up start of the parent whose present mask matches its counts.
Not covered: revision start states with two or more kind bits in one stage, parent start states whose
present mask disagrees with its counts, and scan mode. Yosys and ABC are trusted, with no independent
check of the proofs.
