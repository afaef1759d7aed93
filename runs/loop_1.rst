Loop restructurings, run 1
==========================

The insertion and merge loops of the lane were measured with each of the four restructurings of OIT
fragment-list compressor: insertion and merge loops, section Work kept out of the loops, undone in
turn. Each variant is a patch that make applies to a copy of the frozen RTL under ``build/loop``. The
RTL, the constraints and the slice flow were used as they stand at commit e584862. The same run read
the signed-off slice for the insertion loop's path, and checked revision e02b3fb against its parent.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - variant
     - restructuring undone
     - change to ``oitc_lane``
   * - ``frozen``
     - none
     - none
   * - ``match_in_loop``
     - same-address match a cycle early
     - ``near1_3`` and the three flops behind it are removed. ``bypass4``, ``bypass_order4`` and
       ``tail_bypass5`` compare ``stage_addr`` in the cycle that uses them.
   * - ``read_compare_in_loop``
     - compares against the read data a cycle early
     - ``read_less_q`` and ``read_greater_q`` are removed. The compares take ``read_list_q`` and
       ``node4`` in the insertion cycle.
   * - ``single_bypass_flop``
     - bypass select held in two flops
     - ``bypass_order4`` is removed, and ``bypass4`` steers both selects.
   * - ``direction_in_compare``
     - direction select after the compares
     - The direction swaps the operands of one compare against ``result_list``. The read-data side
       keeps both registered orders.

Each patch was read against the frozen RTL and changes one restructuring alone, and the four cover
the section's table. With the match in the loop both selects come from one compare, so that variant
also has no second select flop. The flop counts after synthesis agree: 6,895 for the frozen RTL,
6,879 without the match (four flops fewer in each lane), 6,871 without the registered compares (six),
6,891 without the copy flop (one) and 6,895 with the direction before the compares.

Commands
--------

All with ``make -j1``, one placement at a time, the router on four threads::

    make -j1 loop-sim loop-sim-bad
    make -j1 loop-place
    make -j1 loop-signoff
    make -j1 loop-revision-sim loop-revision-sim-bad
    make -j1 loop-revision
    make -j1 build/loop/revision/old_rtl_old_netlist/passed loop-revision-bad
    make -j1 build/loop/revision/old_rtl_new_netlist/passed
    make -j1 LOOP_REVISION_TOP=oitc_lane EQUIV="python3 tools/equiv.py threads=2 budget=3600" \
      build/loop/revision_oitc_lane/old_rtl_new_netlist/passed

``make loop-revision`` stopped at its first cross proof, which gave no answer, so the remaining
pairings were named as targets. Each placement took under a minute, and every variant was measured
within the time set for this run.

Function
--------

``make loop-sim`` runs each of the nine runs of the top testbench with each variant's RTL and writes
every port of the four slices (and the links' ready) at the falling edge of every ``clk`` cycle. The
run is chosen by a ``+test=NAME`` line in the simulation's file list. A variant passes when every run
ends in ``BENCH PASS`` with no ``BENCH FAIL`` and every trace equals the frozen RTL's. All 45 runs
passed and all 36 traces of the four variants were equal to the frozen RTL's, for example::

    loop: workload, frozen: simulation exit 0, last line 'BENCH PASS', BENCH FAIL lines 0, 3688 cycles traced
    loop: workload, match_in_loop: ports equal to frozen in every cycle
    loop: churn, read_compare_in_loop: ports equal to frozen in every cycle
    loop: overflow, direction_in_compare: ports equal to frozen in every cycle

``make loop-sim-bad`` holds both insertion bypass selects of the frozen RTL at 0 and must fail both
the bench and the trace comparison on the ``workload`` run, which it did::

    BENCH FAIL workload at 1572000: block tile 686 quad 0 differs at word 3 of 15 (expected 15 words): got 80f7ff8f2c1a0809, expected 8afeff8f2c1a0809
    build/loop/bypass_left_out/workload/ports.txt build/loop/frozen/workload/ports.txt differ: byte 570814, line 1375

Slack at placement
------------------

``make loop-place`` synthesizes and places each copy by the slice flow's own rules, in a build folder
of its own, and times the placed slice with placement parasitics and ideal clocks at SS. The figures
are the worst setup slack into each register over the four lanes. The with-figure of every row is the
frozen RTL's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - restructuring (with / without)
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

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - variant
     - ``evicted_valid`` (ps)
     - ``tail_result_valid`` (ps)
     - insertion loop alone (ps)
     - merge loop alone (ps)
     - synthesis estimate (ps)
     - cells
   * - ``frozen``
     - +536.9
     - +650.9
     - +64.9
     - +61.2
     - +4.0
     - 27,723
   * - ``match_in_loop``
     - +451.2
     - +612.1
     - +126.2
     - +68.0
     - +6.6
     - 27,739
   * - ``read_compare_in_loop``
     - +508.1
     - +620.9
     - +136.9
     - +83.0
     - +1.3
     - 27,576
   * - ``single_bypass_flop``
     - +515.9
     - +627.7
     - +169.7
     - +55.4
     - +6.2
     - 27,745
   * - ``direction_in_compare``
     - +526.2
     - +682.1
     - +167.6
     - +62.3
     - +16.7
     - 28,377

A loop alone is the worst path that starts and ends in its own registers (``result_list``,
``result_count``, ``evicted``, ``evicted_valid`` for insertion, ``tail_result`` and
``tail_result_valid`` for merge). The synthesis estimate is the worst path of the synthesis report,
with its 10% late cell derate, and every copy's ends in ``tail_result`` or ``result_list``.

The frozen copy's netlist is the slice build's own (the same sha256), and its placement gave the same
figures as the slice build's placement read by the same script, so the copies are placed as the slice
flow places the slice. Its worst insertion path::

     4    3.3   65.0   96.6   96.6 ^ g_lane[1].u_lane.result_list[105]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    40   31.1   57.2   26.4  682.6 v rebuffer2158/Y (BUFx6f_ASAP7_75t_L)
     1   10.9  169.4   83.5  932.0 ^ _42037_/Y (INVx1_ASAP7_75t_R)
               171.7   11.6  943.6 ^ g_lane[1].u_lane.result_list[67]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                      -69.5 1008.5   library setup time
                              64.9   slack (MET)

Every variant meets 1111 ps, and no restructuring raises the slack into ``result_list``, ``evicted``
or ``tail_result``. Only ``result_count`` loses slack when one is undone (88 ps without the early
match), and it keeps more than 340 ps. Synthesis closes every copy to the same period, so the figures
show where synthesis and placement ended for each copy more than the depth of each loop. The frozen
RTL's worst insertion path spends about 150 ps in one weak inverter on a long wire and the setup time
behind its slow edge.

Insertion loop at sign-off
--------------------------

``make loop-signoff`` reads ``build/oitc_slice/final`` in place (``final.odb`` and the SS and FF
parasitics that the slice flow extracted, with the built clock tree) and writes nothing there. The
three parasitic files of that folder are byte for byte the same, so the corners differ by their cell
views alone.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - slack (ps)
     - path
   * - insertion loop alone, setup, SS
     - +75.4
     - ``g_lane[0].u_lane.result_list[111]`` to ``result_list[134]``
   * - into the insertion registers, setup, SS
     - +74.0
     - ``g_lane[1].u_lane.node4[41]`` to ``evicted[14]``
   * - insertion loop alone, hold, FF
     - +37.6
     - ``g_lane[0].u_lane.result_list[37]`` to itself
   * - into the insertion registers, hold, FF
     - +21.3
     - ``g_lane[1].u_lane.read_list_q[133]`` to ``evicted[5]``

From ``build/loop/signoff/paths.rpt``::

                      259.8  259.8   clock network delay (propagated)
     2    1.3   37.5   92.3  352.1 ^ g_lane[0].u_lane.result_list[111]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1    0.6   11.4   34.3  386.4 ^ hold6456/Y (BUFx2_ASAP7_75t_R)
     1    0.7   13.7   33.6  477.1 ^ hold6459/Y (BUFx4_ASAP7_75t_R)
                16.6    0.1 1227.4 v g_lane[0].u_lane.result_list[134]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                      209.0 1320.0   clock network delay (propagated)
                       34.3 1321.3   clock reconvergence pessimism
                              75.4   slack (MET)

The four hold buffers after ``result_list[111]`` take 125 ps of the path, and the launch clock is
50.8 ps later than the capture clock. The timing of the slice's sign-off run on the same layout
(``build/signoff/oitc_slice``, SIGNOFF PASS, its DEF of the same sha256), which extracts the layout
itself, gives the same path +86.4 ps in its ``sta.tsv``. The slice's worst path there is +37.3 ps,
into ``tail_result``.

Revision e02b3fb
----------------

Commit e02b3fb recoded the stage control of ``oitc_lane`` and ``oitc_slice`` and stopped storing the
drain buffer's present mask in ``oitc_slice_drain``. It was checked against its parent in two ways.

Ports on the testbench. ``make loop-revision-sim`` takes the current RTL and puts the three files of
e02b3fb, or of its parent, in place of the current ones. The two sides then differ by the commit alone, and the
slice ports are the same as the current ones. Every run of both sides passed, and the traces of the two sides
were equal in every cycle of all nine runs (121,484 cycles in all)::

    loop: overflow, revision_new: ports equal to revision_old in every cycle
    loop: churn, revision_new: ports equal to revision_old in every cycle

``make loop-revision-sim-bad`` alters one line of the parent's lane, so that ``active4`` is set for a
node with no coverage, and requires a difference at the ports in some run. The traces differed in
eight runs, each of which also failed the bench. The ``workload`` run alone did not see it, because
every node of that run is covered::

    loop: workload, altered parent: simulation exit 0, BENCH FAIL lines 0,
    loop: overflow, altered parent: simulation exit 0, BENCH FAIL lines 11, build/loop/revision_bad/overflow/ports.txt build/loop/revision_new/overflow/ports.txt differ: byte 159175, line 384

Equivalence. ``make loop-revision`` takes the RTL of each commit whole (``git archive``, four node
slots at that time), synthesizes the slice with the current synthesis script, and runs the project's
equivalence job on each pairing of RTL and netlist: replace mode with free registers, three cycles of
``rst_n`` low, ``clk`` the only clock, no input held and no output taken off. Each slice proof compared
the 78 slice outputs and the 2,880 input pins of the 20 register files, and the lane proof the 356
lane outputs and 720 register-file pins. Times are the checker's wall time, on four threads for the
slice and two for the lane. The reference of the slice holds an unknown constant in ``oitc_slice``, so
every slice job lets an unknown value of the reference take any value in the netlist. The lane's
reference has none.

.. list-table::
   :header-rows: 1
   :widths: 30 30 24 16

   * - reference
     - netlist
     - result
     - time
   * - e02b3fb RTL
     - e02b3fb, synthesized
     - equivalent (exit 0)
     - 9 s
   * - e02b3fb^ RTL
     - e02b3fb^, synthesized
     - equivalent (exit 0)
     - 9 s
   * - e02b3fb RTL
     - e02b3fb^, synthesized
     - no answer (exit 2)
     - 2,503 s
   * - e02b3fb^ RTL
     - e02b3fb, synthesized
     - no answer (exit 2)
     - 2,471 s
   * - e02b3fb^ RTL, ``active4`` line altered
     - e02b3fb, synthesized
     - not equivalent (exit 1), as required
     - 61 s
   * - e02b3fb^ ``oitc_lane`` RTL
     - e02b3fb ``oitc_lane``, synthesized
     - no answer (exit 2)
     - 1,299 s

The cross proofs ended without an answer. The checker found no relation between the registers of the
two sides and no run in which they part. In the slice proofs 41 registers of the revision's RTL had
no partner in the parent's netlist, and 33 of the parent's RTL none in the revision's netlist. In the
lane proof the points left open
were the data inputs of the revision's ``stage_kind`` flops and the enable of the stage 4 clock gate.
The checker named registers that no reset sets as a likely obstacle. The parent's stage type and
address registers and the revision's ``stage_addr`` have no reset. The altered parent was found different within the first minute, at a write-data pin of
a list register file of lane 2. The lane alone was run with ``LOOP_REVISION_TOP=oitc_lane`` and two
checker threads, beside the slice proof. Its other three pairings were not run after the first gave no
answer.

The equivalence of e02b3fb with its parent is therefore not proven. What stands is the port check on
the nine testbench runs, which covers what those runs drive and no more, and the two proofs of each
side against its own netlist, which say that both netlists are right but nothing about their
agreement.

What was fixed
--------------

The loop make file and its scripts had been written and never run. Four faults were found and
mended in ``flow/loop.mk`` and ``flow/loop/``:

- The rule for the loop's cell models called make again with ``SIMS`` set to the loop's folder, where
  the same rule was found again and called make without end. A guard now defines the rule only
  where ``SIMS`` is another folder, so that the sub-make runs the simulation flow's own rule.
- ``loop-sim-bad`` required a nonzero exit from the simulator, but the testbench ends a failing run
  with ``$finish`` and the simulator exits 0 (the run without the bypass printed 11 ``BENCH FAIL``
  lines and exited 0). Both targets now judge the run by its lines: ``BENCH PASS`` last and no
  ``BENCH FAIL``. The exit code is still printed.
- The path script took ``result_list``, ``result_count`` and the tail registers but not the evicted
  node register. ``evicted`` and ``evicted_valid`` now count in the insertion loop, and the script
  stops when any of the six registers is missing from a lane. A copy of the script that asked for a
  register of a name that does not exist stopped with an error on the frozen placement, as it must.
- The port trace left out ``scan_out``, ``scan_in``, ``scan_en`` and the slices' reset. Every slice
  port but the clock is now written.

The trace then ran on the ``workload`` run alone, in which every node is covered. It now runs
each of the nine runs, chosen by a plusarg line in the file list, because the altered parent of
e02b3fb showed no difference on ``workload``.

Not checked
-----------

- The equivalence of e02b3fb with its parent. Both cross proofs of the slice and the one of the lane
  gave no answer (exit 2), so ``make loop-revision`` fails, and no bound on the difference beyond the
  nine testbench runs was found. The other three pairings of the lane were not run.
- The slice ports of e02b3fb were compared on the nine testbench runs alone, with the current package
  (three node slots), while the proofs took the RTL of each commit whole (four node slots).
- The ``workload`` run alone does not tell the altered parent of e02b3fb from the revision. The other
  eight runs do.
- The spread of the slack between placements of one RTL. No copy was placed twice with another seed
  or with a change that leaves its function alone, so differences of a few tens of ps between
  variants may be the flow's and not the RTL's.
- Routing, extraction and hold of the variants. Their figures are at placement with ideal clocks, and
  only the frozen RTL was timed routed, from the signed-off slice.
- Equivalence of the variants with the frozen RTL. They were compared at the slice ports on the nine
  testbench runs only.
- The sign-off figure of ``make loop-signoff`` comes from the slice flow's extraction, whose SS, TT and
  FF files are the same. The sign-off run's own extraction was only read, for the one path.
- The port traces are sampled once a cycle, at the falling edge of ``clk``, in a zero-delay
  simulation of the RTL.
