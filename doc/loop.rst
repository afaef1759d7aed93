OIT fragment-list compressor: insertion and merge loops
#######################################################

Each lane of a slice has two paths that feed a register back into itself within one ``clk`` cycle. The
insertion loop runs from the insertion result register through the next fragment's insertion back into
that register (E4 to E5). The merge loop runs from the tail result register through the next overflow
merge back into it (E5 to E6). A fragment to the same pixel directly behind another needs the earlier
result in the next cycle, and the slice never stalls, so neither loop can be given a second cycle
(Requirements, section 7). The stages, forwarding and insertion rule are given in OIT fragment-list
compressor: specification, sections Slice pipeline and Insertion and overflow merge.

Insertion loop
**************

The loop takes the list from the result register when the fragment one ahead wrote the same address,
and from the read-data register otherwise. Only the first case needs the result in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - step
     - logic
     - inputs
   * - list select
     - list and count from the result register if ``bypass4``, else from the read-data register
     - ``result_list``, ``result_count``, ``read_list_q``, ``read_count_q``
   * - compares
     - for each node slot ``k``, ``less`` and ``greater`` of ``result_list[k]`` against the new depth if
       ``bypass_order4``, else the registered ``read_less_q[k]`` and ``read_greater_q[k]``
     - ``node4``
   * - order
     - ``old_first = direction ? !less : !greater``
     - mode register
   * - position
     - ``keep[k] = !active4 || (old_first && count > k)``
     - ``active4`` (a covered node)
   * - shift
     - slot ``j`` keeps its node if ``keep[j]``, takes the new node if ``j`` is 0 or ``keep[j-1]``, and
       otherwise takes slot ``j-1``
     -
   * - eviction and count
     - evicted node is the new node if ``keep[S-1]``, else slot ``S-1``. It is valid for a covered node
       into a full list. The count grows by one for a covered node into a list that is not full.
     -

The result register (``result_list``, ``result_count``) and the evicted node register (``evicted``,
``evicted_valid``) load at E5. A ``QUAD`` whose node is not covered keeps every slot and writes its list
back unchanged.

Merge loop
**********

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - step
     - logic
     - inputs
   * - tail select
     - tail and tail-valid bit from the tail result register if ``tail_bypass5``, else from the tail
       read-data register
     - ``tail_result``, ``tail_read_node_q``
   * - depth
     - the nearer of tail and evicted node in the current direction, the tail's when equal
     - ``evicted``, mode register
   * - colour
     - for each of R, G, B and A, ``t = E.x * (255 - T.A)``, divided by 255 with rounding, added to
       ``T.x`` and saturated at 255
     -
   * - coverage
     - ``T.coverage | E.coverage``
     -
   * - result
     - the tail if nothing was evicted, the evicted node if the tail is not valid, else the blend
     - ``evicted_valid``

The tail result register (``tail_result``, ``tail_result_valid``) loads at E6. The colour step, a
multiply of 8 by 8 bits followed by two additions, is the longest part of either loop.

Work kept out of the loops
**************************

Every restructuring below is part of the first version of the lane (commit 5a8d5a3).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - restructuring
     - loop
     - how
   * - same-address match a cycle early
     - both
     - The match of the fragment one ahead (``near1_3``) is compared at E3 from the stage addresses and
       registered, so no select in either loop waits for an address compare. ``tail_bypass5`` is the
       same match one stage later.
   * - compares against the read data a cycle early
     - insertion
     - The read-data list is known in the cycle before E4, after forwarding of the results 2 and 3 ahead.
       Its compares against the new depth are made then and registered as ``read_less_q`` and
       ``read_greater_q``. Only the compares against the result register stay in the loop.
   * - bypass select held in two flops
     - insertion
     - ``bypass4`` steers the 192-bit list and count select, and ``bypass_order4``, a copy, steers the
       compare select. The compare select does not wait behind the fan-out of the list select.
   * - direction select after the compares
     - insertion
     - Each compare gives both strict orders, and the direction picks one after the compare select.
       The direction is off the compare itself, and the decal revision adds its choice at the same
       place (OIT fragment-list compressor: specification, section Decal revision).

Slack
*****

Each restructuring was measured by undoing it alone on a copy of the frozen RTL and taking the copy
through the current slice flow to detailed placement at 1111 ps. Every copy was matched cycle by
cycle with the frozen RTL at every slice port on the nine runs of the testbench, all of which it
passed (``make loop-sim``). The table gives the worst setup slack into each loop register, over the
four lanes, at the slow corner with placement parasitics and ideal clocks (Loop restructurings, run
1). The first figure of each cell is with the restructuring (the frozen RTL) and the second is
without it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - restructuring
     - ``result_list`` (ps)
     - ``result_count`` (ps)
     - ``evicted`` (ps)
     - ``tail_result`` (ps)
   * - same-address match a cycle early
     - +64.9 / +126.2
     - +430.1 / +341.8
     - +95.7 / +148.1
     - +51.4 / +57.0
   * - compares against the read data a cycle early
     - +64.9 / +153.3
     - +430.1 / +399.0
     - +95.7 / +122.3
     - +51.4 / +78.8
   * - bypass select held in two flops
     - +64.9 / +171.6
     - +430.1 / +435.8
     - +95.7 / +169.7
     - +51.4 / +55.4
   * - direction select after the compares
     - +64.9 / +153.0
     - +430.1 / +424.6
     - +95.7 / +150.7
     - +51.4 / +61.8

Every variant meets 1111 ps, and none of the four restructurings is needed for that at placement.
Undoing a restructuring does not lower the slack into ``result_list``, ``evicted`` or ``tail_result``
in any variant. It lowers the slack into ``result_count`` by 88 ps for the late match, 31 ps for the
compares in the loop and 6 ps for the direction before the compares, and ``result_count`` keeps more
than 340 ps. These differences must not be read as the worth of each restructuring. Synthesis sizes
every copy to the same period, and its own estimate of each copy's worst path lies between +1.3 and
+16.7 ps. The frozen RTL's worst insertion path ends in a weak inverter that drives 10.9 fF, whose
delay and the setup time behind it take about 150 ps. No copy was placed more than once with a changed
seed, so the spread between placements of one RTL is not known.

The insertion loop of release 1.0's signed-off slice, timed with the parasitics that the slice flow
extracted and the built clock tree, has +75.4 ps of setup slack at SS on its worst path, from
``result_list[111]`` to ``result_list[134]`` of lane 0, and +37.6 ps of hold slack at FF (Loop
restructurings, run 1). Four hold buffers at the head of that path take 125 ps of it. The same path
has +86.4 ps in the timing of Slice sign-off, run 4, on the same layout, which extracts the
layout itself.

In release 1.1 the same measurement (``make loop-signoff``) gives the loop +93.3 ps on its worst path,
from ``result_list[106]`` to ``result_list[67]`` of lane 1, with no hold cell on it, and the worst
path into the insertion registers +78.0 ps (+74.0 ps in release 1.0). The repairs keep 60 ps of setup
in hand on those registers for the decal revision (OIT fragment-list compressor: specification,
section Hold), and its ECO leaves the loop +34.0 ps in the flow's timing, where release 1.0 left
+7.5 ps (Slice hold, run 1).

Two earlier runs timed the frozen loops alone, at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - loop
     - slice synthesis estimate, 1111 ps, 10% late cell derate
     - Slice placement, run 1, 1111 ps
   * - insertion
     - not among the four latest register paths, so at least +7.0 ps
     - not among the worst paths reported
   * - merge
     - +4.0 ps (``tail_bypass5`` to ``tail_result``, lanes 0 and 1), +7.0 ps (lane 2)
     - +29.9 ps, the worst endpoint of the slice (``tail_result[22]`` of lane 2)

The synthesis figures are from the RTL at commit c46f7e3 with the synthesis script of commit ecda8c2.
Its four latest register paths all end in ``tail_result``. The third, +6.9 ps, starts at the evicted
node register. The placement figure is from the netlist of commit fd1c2ff, placed at commit 7ade9da,
with placement parasitics and no clock tree. Neither run had routing or extraction.

Four node slots
***************

At four node slots (release 2.0) each lane's insertion loop has four depth compares, the insert
position's select over four slots and a 256-bit shift, and one bypassed list feeds four comparators.
The same RTL was measured on the four-slot slice at SS, with scan registers, clock gates, OCV and
uncertainty in (Four-slot slice, runs 1 to 4, and Release 2.0, sign-off and checks):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - insertion loop
     - source
   * - placement, ideal clocks
     - +116.2 ps
     - ``make SLOTS=4 loop-at-place``
   * - after the clock tree
     - +127.0 ps
     - ``make SLOTS=4 loop-at-cts``
   * - after routing, the flow's extraction
     - +106.1 ps
     - ``make SLOTS=4 loop-signoff``
   * - sign-off, worst path into the insertion registers
     - +116.6 ps
     - Four-slot slice sign-off 6, slack table at SS (``result_list[172]`` to ``result_list[133]`` of
       lane 1)

The loop keeps more than 5% of the period (55.6 ps) at placement, so no four-slot restructuring was
made and the list of restructurings above is the whole list at both sizes. In the four-slot decal
slice the ECO leaves lane 0's loop +18.0 ps in the flow's timing, +31.7 ps in flat timing and +49.4 ps
at sign-off (``node4[41]`` to ``result_list[223]``).

Revisions and their checks
**************************

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - commit
     - change
     - loop datapath
   * - 5a8d5a3
     - first version of the lane with the restructurings above
     - first version
   * - e02b3fb
     - stage control held as one-hot beat kinds with shifted addresses, and the drain buffer's present
       mask derived from the stored counts and tail flags
     - unchanged. The stage signals that feed ``active4`` and the matches were recoded.

The loop datapath has not been revised since its first version, so no revision of either loop has
been proven equivalent to a previous one. The lane model (Protocol models) checks the forwarding
sources of both loops, including the result register one fragment back, and fails when the insertion
bypass is left out.

Commit e02b3fb was checked against its parent in Loop restructurings, run 1, by the slice ports on
the testbench and by the equivalence job of the slice, and in Revision proof, runs 1 and 2, by
sequential miters of the two RTL versions.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - check
     - make target
     - result
   * - slice ports, nine testbench runs
     - ``loop-revision-sim``
     - equal in every cycle of every run, and every run passes on both sides
   * - the same, parent with ``active4`` set for uncovered nodes
     - ``loop-revision-sim-bad``
     - differs in eight runs (passes). The ``workload`` run alone does not see it, because all of its
       nodes are covered.
   * - e02b3fb RTL against the parent's netlist
     - ``loop-revision``
     - no answer after 2,503 s, so not proven
   * - parent RTL against the e02b3fb netlist
     - ``loop-revision``
     - no answer after 2,471 s, so not proven
   * - each side's RTL against its own netlist
     - ``loop-revision``
     - equivalent, which shows that both netlists match their RTL and nothing about the two sides'
       agreement
   * - parent with ``active4`` set for uncovered nodes, against the e02b3fb netlist
     - ``loop-revision-bad``
     - not equivalent (passes)
   * - sequential miter of the lanes
     - ``revision-lane``
     - equivalent (73 s)
   * - sequential miter of the slices, ``scan_en`` low
     - ``revision-slice``
     - equivalent (728 s)
   * - the slices with the lanes cut out
     - ``revision-slice-cut``
     - equivalent (97 s)
   * - the slices from a power-up state, data outputs under their valid
     - ``revision-slice-power-up``
     - equivalent (172 s)
   * - each miter with an altered parent (``active4`` as above; for the cut slice, the drain buffer
       captured on every beat)
     - ``revision-lane-bad``, ``revision-slice-bad``, ``revision-slice-cut-bad``,
       ``revision-slice-power-up-bad``
     - not equivalent, each with a counterexample (passes)

Each side of the port check is the current RTL with the three files of the commit, or of its parent,
in place of the current ones (``oitc_lane``, ``oitc_slice``, ``oitc_slice_drain``), so the two sides differ by
the commit alone. The check compares every port of the four slices but the clock at the falling edge
of every cycle. It covers what the nine runs drive and nothing more. The equivalence job, with free
registers, could not relate the registers of the two sides. The parent holds a valid flag, a beat type
and an address for each stage and the present mask in the drain buffer, where the revision holds
one-hot beat kinds and derives the mask, and the stage type and address registers have no reset. The
same job on the lane alone (``LOOP_REVISION_TOP=oitc_lane``) gave no answer either.

The sequential miter (``flow/revision/``) decides it. Both sides get the same inputs and every output
is compared in every cycle, from the state that holding ``rst_n`` low leaves (one cycle for the lane,
two for the slice). The proof assumes the following, so the commit is proven equivalent only in this
sense:

* Functional mode at the slice (``scan_en`` low). With ``scan_en`` free the slices differ (``drain_data``
  in cycle 9), because a scan shift right after reset loads the per-slot base registers under the
  parent's ``flag4`` or the revision's ``stage_open[4]``, neither of which is reset. The lane passes
  with ``scan_en`` free.
* A bit that the reset leaves unknown starts equal on both sides where both have a register of that
  name (5,621 bits in the slice), and free on each side otherwise (162 bits of the parent, 106 of the
  revision).
* From a power-up state (``revision-slice-power-up``), every bit starts free before the reset, the
  revision's stage registers start as the encoding of the parent's, and the data outputs are compared
  only while their valid is high. The slices are equivalent from every power-up state of the parent
  whose drain buffer's present mask matches its counts. Revision states with two or more kind bits in
  one stage are not covered, since such a state can write the close queue during reset.
* The register files start with equal contents. Their read data is one input shared by the sides,
  and their other pins are compared while the matching enable is high.
* Yosys reads the RTL and ABC proves the miter, with no independent check of the proof. Both sides
  take the drain file of their own commit, so the later change to the drain (``far_limit``) is outside
  the proof.

A later revision of a loop is checked in one of two ways before it is committed:

* by the equivalence job of the slice, with the revised RTL as the reference against the netlist of the
  previous revision, where the registers of the two revisions correspond
* by the nine testbench runs (Top-level testbench, section Runs), with every block compared with the
  reference model and the slice's drain ports compared cycle by cycle with those of the previous
  revision, where a register is moved, added or removed
