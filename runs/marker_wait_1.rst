Marker on a full FIFO, run 1
============================

A ``FLUSH`` writes one marker into each channel's FIFO once everything before the barrier has
drained (OIT fragment-list compressor: specification, section Configuration beats). Until this run
no testbench run ever let a marker come due while its FIFO was full: in every earlier ``FLUSH`` and
``CLEAR`` both markers were written in the first cycle of ``MARKER``. ``backpressure`` fills FIFO 0
before its ``FLUSH``, but the blocks that the ``FLUSH`` drains then wait behind the full FIFO
themselves, so by the time the marker comes due the FIFO has room again. The flush unit's bookkeeping
of markers already written, which matters only when the two channels' markers are written in
different cycles, was therefore never exercised.

What was made
-------------

* ``model/make_cases.py`` writes a tenth run, ``marker_wait``, into ``tests/cases`` and
  ``tests/cases/four_slots`` (``make_marker_wait``, seed 21, watchdog 30,000 cycles). The cases of the
  nine earlier runs are unchanged byte for byte at both sizes; ``python3 model/make_cases.py --check``
  printed ``22 case files match`` for each folder.
* Each channel in turn is held low (``l2_<c>_ready`` at 0) while one tile of slice 0 (channel 0) or
  slice 2 (channel 1) is sent and closed by ``FLUSH``. Its 16 raw blocks hold 128 to 134 words, one
  length a phase (blocks of 7 and 8 nodes, 8 and 9 words), 14 phases in all. The channel is released
  600 cycles after the phase starts. At each length every block and both markers are compared
  exactly, with the count of markers ahead of each block.
* The 128 to 134 sweep does not rest on the FIFO's exact capacity: the specification gives the FIFO
  128 words, and the read side holds a few more words in its registers ahead of ``l2_<c>_data``. At
  lengths below the capacity the marker is written at once; above it the last blocks themselves wait
  for the release.
* Every design description (``signoff/designs/*.json``, both sizes, both revisions, top and slice)
  runs ``+test=marker_wait`` after ``reset_both``: ten runs at the base levels and eleven at the decal
  levels, within the sign-off command's twelve.

Commands
--------

The runs below were made in the simulator on copies of the RTL under the build folder, one file list
a run: the zero-delay cell models of ``flow/sims.mk``, the macro models, the files of
``signoff/designs/oitc_top.json`` from the copy, ``tb/oitc_top_tb.sv``, ``+test=NAME`` and
``+cases=DIR`` (at four slots also ``-DOITC_NODE_SLOTS=4`` and ``tests/cases/four_slots``).

* ``orig``: the RTL unchanged.
* ``flags``: ``rtl/oitc_flush.sv`` with the condition of the marker flags' update inverted,
  ``if (!(state == MARKER && state_next == MARKER))``, so that the flags are kept only when the unit
  leaves ``MARKER`` and cleared while it stays.
* ``probe``: the RTL with two ``$display`` lines added to ``oitc_drain_channel``, one when a marker
  request meets a full FIFO and one when a marker is written. It is a measurement only; the committed
  RTL and testbench read nothing of it.

::

  python3 model/make_cases.py
  python3 model/make_cases.py --slots 4
  python3 model/make_cases.py --check
  make check-top check-top-eco check-slice check-slice-eco
  make SLOTS=4 check-top check-top-eco check-slice check-slice-eco

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - design
     - cases
     - result
   * - ``flags``, three slots
     - the nine runs, cases of the parent commit
     - all nine ``BENCH PASS``, no ``BENCH FAIL`` line
   * - ``orig``, three and four slots
     - ``marker_wait``
     - ``BENCH PASS``, ``FIGURE cycles 11066`` at both sizes
   * - ``flags``, three and four slots
     - ``marker_wait``
     - fails at both sizes: ``phase 3: 1 expected items missing``, ``missing 1 markers on
       channel 0``, then ``watchdog: 30000 cycles``
   * - ``probe``, three slots
     - ``marker_wait``
     - ``BENCH PASS``. 28 markers written, and two requests meet a full FIFO: channel 0 in phase 3
       (131 words) waits 243 ns (219 cycles) while channel 1's marker is written in that cycle, and
       channel 1 in phase 10 (131 words) waits 245 ns (220 cycles)
   * - ``probe``, four slots
     - ``marker_wait``
     - ``BENCH PASS``, the same two waits, of 225 ns and 228 ns (203 and 205 cycles)

With the fault, the first ``FLUSH`` leaves every flag set on the way out of ``MARKER``, and they stay
set. In phase 3 channel 0's marker request meets the full FIFO, the set flags end ``MARKER`` in its
first cycle, and that marker is never written, so the bench lists it missing at the watchdog.

The sign-off command's function checks (``--only lock,design,bench,coverage,mutants``, as CI runs
them), run on the files of the commit that adds the run before it was committed:

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - level
     - bench
     - mutants, all and control
     - coverage, lines and branches
   * - ``oitc_top``
     - 10 runs pass
     - 30 of 30; 19 of 20 (survivor 94)
     - 743 of 745; 303 of 304
   * - ``oitc_top_eco``
     - 11 runs pass
     - 30 of 30; 19 of 20 (survivor 94)
     - 745 of 747; 307 of 308
   * - ``oitc4_top``
     - 10 runs pass
     - 29 of 30 (survivor 24); 19 of 20 (survivor 94)
     - 743 of 745; 303 of 304
   * - ``oitc4_top_eco``
     - 11 runs pass
     - 29 of 30 (survivor 24); 19 of 20 (survivor 94)
     - 745 of 747; 307 of 308

The slices, where the top-level testbench runs with the slice in place in the top beside the
slice testbench:

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - level
     - bench
     - mutants, all and control
     - coverage, lines and branches
   * - ``oitc_slice``
     - 13 items pass
     - 29 of 30 (survivor 20); 19 of 20 (survivor 112)
     - 304 of 306; 131 of 132
   * - ``oitc_slice_eco``
     - 14 items pass
     - 29 of 30 (survivor 20); 19 of 20 (survivor 112)
     - 306 of 308; 135 of 136
   * - ``oitc4_slice``
     - 13 items pass
     - 29 of 30 (survivor 20); 19 of 20 (survivor 112)
     - 304 of 306; 131 of 132
   * - ``oitc4_slice_eco``
     - 14 items pass
     - 29 of 30 (survivor 20); 18 of 20 (survivors 106 and 112)
     - 306 of 308; 135 of 136

The survivors are those listed before (Top-level testbench, section Mutants). The sign-off command's
draw of the top holds one mutant of ``oitc_flush`` (``consume`` stuck at 1, caught by ``config``) and
not the fault above, which is why it was run here on a copy.

Not covered
-----------

* With the fault and the flags clear, a marker that waits would be requested again every other
  cycle in the channel whose marker was already written. No run shows that case, because the first
  ``FLUSH`` after a reset never finds a full FIFO; it was read from the RTL, not run.
* ``oitc4_slice_eco``'s control draw has a survivor that no record listed: mutant 106, the enable of
  lane 1's stage-4 clock gate (``u_gate4``, ``stage_kind[3] != 4'd0`` stuck at 1 in
  ``build/eco_four_slots/source/rtl/oitc_lane.sv``, line 202). The same check on the parent commit,
  in a clean checkout, gave the same survivor and the same 18 of 20, so the new run neither adds nor
  removes it. At three slots and in the four-slot base slice mutant 106 is set aside by the sign-off
  command's rule. Whether it can show at any port was not analysed.
* Only a wait on one channel while the other's marker is written is driven. Both FIFOs full at once
  when the markers come due is not.
