Four-slot cases, run 1
======================

The four-slot levels ``oitc4_slice`` and ``oitc4_top`` build release 1.1's RTL with
``OITC_NODE_SLOTS=4``. This run gives them their own cases and design descriptions and runs every
function check at four slots. The RTL, the package and ``tb/*.sv`` were not changed. The runs were
made on commit 726ec45 with the four-slot switch of ``Makefile`` and ``rtl/oitc_pkg.sv`` in the
working tree.

What was made
-------------

* ``model/make_cases.py --slots 4`` writes every case of ``tests/cases`` again at four slots into
  ``tests/cases/four_slots`` (the same 20 file names, each with the generated-file header line). The
  slot count is read from the package under the define (``model/oitc_model.py`` now evaluates the
  package's ``ifdef``, and finds 3 without the define and 4 with it). Without ``--slots`` the
  generator writes ``tests/cases`` as before. ``--check`` compares a fresh set with both folders.
* At four slots ``churn`` ends with two more phases (four slots only, so the three-slot files stay as
  they are): each link fills six tiles of its own slice in turn, every pixel with 4 nodes and then
  with 3, so slots 0 and 1 are reopened by evictions while the other slots hold full counts. Its
  watchdog is 60,000 cycles at four slots (the run takes 36,200).
* ``signoff/designs/oitc4_slice.json`` and ``oitc4_top.json``: the three-slot descriptions with
  ``"defines": ["OITC_NODE_SLOTS=4"]`` for the RTL and for the bench, the bench's data
  ``tests/cases/four_slots`` and ``+cases=tests/cases/four_slots`` in every plusargs entry. The slice
  testbench's ``[[extra_bench]]`` in ``signoff/oitc4_slice.toml`` has the same define (the slice
  testbench reads no case files).
* ``flow/sims.mk``: with ``SLOTS=4`` the reset X targets write ``-DOITC_NODE_SLOTS=4`` into the
  simulator's file list, take the files of ``signoff/designs/oitc4_top.json`` and work in
  ``reset_x_oitc4_top``. ``make -n`` of ``reset-x``, ``reset-x-synth``, ``reset-x-cut`` and
  ``reset-x-eco`` at three slots printed the same commands before and after the change.
* ``model/cases.mk``: ``make SLOTS=4 cases`` writes the four-slot cases, ``make SLOTS=4 check-cases``
  checks them (``SLOTS=3``, the default, does the same for ``tests/cases``).

Commands
--------

::

  python3 model/make_cases.py --slots 4
  python3 model/make_cases.py --check
  make SLOTS=4 SIMS=build/cases4/sims reset-x
  make SLOTS=4 SIMS=build/cases4/sims reset-x-cut
  make SIMS=build/cases4/sims reset-x
  # each run of the top testbench and of the slice testbench in the simulator, one file list a run:
  # cells.f, -DOITC_NODE_SLOTS=4, the macro models, the design files of the design description,
  # the testbench and +test=NAME (+cases=tests/cases/four_slots for the top testbench)
  sh tools/simulate.sh files.f oitc_top_tb
  sh tools/simulate.sh files.f oitc_slice_tb
  signoff run signoff/oitc4_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_cases4/slice
  signoff run signoff/oitc4_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_cases4/top
  signoff run signoff/oitc_top.toml --only design,bench -j 4 --out build/signoff_cases4/top3_check

Cases
-----

``python3 model/make_cases.py --check`` printed ``tests/cases, 3 slots: 20 case files match`` and
``tests/cases/four_slots, 4 slots: 20 case files match``. The three-slot files are byte for byte the
committed ones. ``eco/decal_cases.patch`` still applies to the generator (both hunks, offset 8 lines),
and the patched generator leaves every committed three-slot case as it is.

Bench runs
----------

In the simulator (``tools/simulate.sh``), every run passed: simulation exit 0, last line
``BENCH PASS``, no ``BENCH FAIL`` line. The same runs in Verilator in both sign-off runs passed too.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - cycles
     - printed
   * - ``workload``
     - 4,218
     - ``FIGURE frags_per_cycle 16.000``
   * - ``overflow``
     - 12,233
     -
   * - ``churn``
     - 36,200
     - 29,918 before the two new phases
   * - ``config``
     - 3,819
     -
   * - ``fourlinks``
     - 17,457
     -
   * - ``backpressure``
     - 4,615
     -
   * - ``reset_core``
     - 15,649
     -
   * - ``reset_l2``
     - 20,131
     -
   * - ``reset_both``
     - 15,676
     -
   * - ``oitc_slice_tb`` ``serial``, ``overlap``
     - 
     - ``BENCH PASS``

The define and the case folder both count: the four-slot design on the three-slot ``overflow`` cases
failed at once (``block tile 681 quad 10 differs at word 0``, count fields of 4 against 3).

Reset X at four slots: ``make SLOTS=4 reset-x`` printed ``400 clk and 400 l2_clk cycles checked, 0
errors``, every ``frag_ready`` high from ``clk`` cycle 260, ``RESET X PASS``. ``make SLOTS=4
reset-x-cut`` failed as it must, with the four ``frag<i>_ready`` unknown from cycle 260 (141
errors). The three-slot ``reset-x`` still passes.

The three-slot top (``signoff/oitc_top.toml --only design,bench``) still passes with the new folder
beside its cases: 13 of 13 bench items, ``frags_per_cycle`` 16.

Sign-off function checks
------------------------

Both runs: lock, design, bench, coverage and mutants PASS, verdict ``SIGNOFF PARTIAL`` with no FAIL
line (exit 0). Mutants count both testbenches at the slice (the slice testbench as extra bench).

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - level
     - coverage
     - mutants, all modules
     - mutants, control logic
   * - ``oitc4_slice``
     - lines 99.3% (304 of 306), branches 99.2% (131 of 132)
     - 29 of 30 caught; survivor 20
     - 19 of 20 caught; survivor 112; 90 and 94 equivalent, 105 and 106 set aside
   * - ``oitc4_top``
     - lines 99.2% (739 of 745), branches 98.7% (300 of 304)
     - 29 of 30 caught; survivor 24; 29 equivalent, 14 and 27 set aside
     - 19 of 20 caught; survivor 94

Survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - status
   * - slice 16
     - ``oitc_lane`` (lane 1): the open clear of slot 3, quad 6, count bit 2, applied on every open
       quad, so an open of any slot clears that bit
     - Caught by ``churn`` since its four-slot phases. It survived the first slice run, 28 of 30
       caught: the bit is 1 only at a count of 4, and no case opened a slot while slot 3 held a
       full list. At three slots the bit is always 0 (the three-slot slice draw lists its mutant 16
       as equivalent).
   * - slice 20, 112
     - ``oitc_lane`` list memories also read on ``CLOSE`` and ``MODE`` beats (lanes 3 and 0)
     - Miss. The same mutants as at three slots (tb/README.rst, Mutants): the extra read reaches
       only the read-data register, and the mutant changes only the read power.
   * - top 24
     - ``oitc_lane`` (slice 3, lane 2): bit 1 of ``insert_count`` stuck at 0 in
       ``insert_count == FULL``
     - Miss, and cannot be caught at four slots. ``FULL`` is 4 (100), and the compare changes only
       for a count of 6 (110). Counts start at 0 from reset and from each open, and grow by one
       only while below 4, so no count reaches 6. The proof did not finish in its minute. At three
       slots (``FULL`` 3) the same change would show at a count of 1.
   * - top 94
     - ``oitc_slice`` ``open_here`` of slot 0 (slice 3) ignores ``beat_valid`` and the beat type
     - Miss. The same mutant as top 94 at three slots (tb/README.rst, Mutants): the top sends every
       beat that loads the tile register with the slot's own tile index.

Failed or not run
-----------------

* The first slice run (before the ``churn`` phases) passed with 28 of 30 (survivors 16 and 20).
  The first top run read ``churn`` while its cases were being written again, so both levels were
  run again on the final cases. The figures above are from the second runs.
* ``make SLOTS=4 reset-x-synth`` was not run: there is no four-slot top netlist yet
  (``build/oitc4_top`` does not exist). ``reset-x-eco`` at four slots was not run either: there is
  no four-slot decal revision yet.
* Gate-level simulation and the other sign-off groups were not run (``--only``).
