Decal revision: function, run 1
===============================

The decal revision is the frozen RTL with ``eco/decal.patch`` applied to a copy (``make eco-rtl``,
``build/eco/source/rtl``). The patch brings mode bit 1 to each lane as ``decal`` and widens the
insert-position select to ``old_first = decal ? (direction ? greater : less) : (direction ? !less :
!greater)``, which is the table of OIT fragment-list compressor: specification, section Insertion and
overflow merge, in all four cases. The select sits behind the forwarding mux of the compares, so the
forwarded and the registered compares take the same rule. The reference model selects the same rule
(``old_first`` with ``decal_enabled``), and the top carries the whole mode byte to the slices. No
fault was found in the RTL patch. The runs below were made between commits dbd4970 and d88a23d, which
have the same RTL, model, cases and testbench, with the files of ``eco/`` of this record.

Config run on both revisions
----------------------------

``make decal-ecorun`` runs ``config_decal`` (and the new run ``decal``, below) on the patched RTL with
the simulator, and ``make decal-base-fails`` runs both on the base RTL. The second passes only when each
run reaches its end and fails on block contents alone, in ``config_decal`` on the block of the equal
depths behind ``MODE`` 0x02 (quad 5). The bench exits 0 after a ``BENCH FAIL``, so both targets read
the printed lines, not the exit code.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - run
     - RTL
     - printed
   * - ``config_decal``
     - decal
     - ``FIGURE cycles 3815``, ``BENCH PASS``
   * - ``config_decal``
     - base
     - ``BENCH FAIL config_decal at 2463000: block tile 335 quad 5 differs at word 1 of 15 (expected 15
       words): got b70000464a70e9da, expected 71000004040112fa``, then ``BENCH FAIL config_decal: 1
       errors``
   * - ``decal``
     - decal
     - ``FIGURE cycles 2054``, ``BENCH PASS``
   * - ``decal``
     - base
     - ten lines such as ``BENCH FAIL decal at 493000: block tile 2775 quad 0 differs at word 1 of 15
       (expected 15 words): got 9c0000559972999f, expected 7c0000370b3741b2``, then ``BENCH FAIL decal:
       stopped after 10 errors``

Each target was seen to fail on a bad input. ``make decal-ecorun DECAL_ECO_RTL=rtl`` failed on the
lines above, and ``make decal-base-fails DECAL_BASE_RTL=build/eco/source/rtl`` failed with
``config_decal on the base: the run did not fail on the expected blocks alone``.

The base run ``config`` sends the same beats as ``config_decal`` (the stimulus files are equal byte for
byte) and expects the base order behind ``MODE`` 0x02, so it fails on the decal revision. The first
sign-off run of the revision's slice showed it::

    FAIL  bench        13 of 14 items passed, 47 s
            fail run/test=config: BENCH FAIL config at 2463000: block tile 335 quad 5 differs at word 1
            of 15 (expected 15 words): got 71000004040112fa, expected b70000464a70e9da

The decal revision's design files therefore run ``config_decal`` in place of ``config``, and keep every
other base run.

A gap in config_decal
---------------------

``config_decal`` differs from ``config`` in one block. Its decal phase has depths that are all equal
and runs in direction 0 alone, so a select that gets direction 1 wrong, or that takes ``greater`` for
``less``, still passes it. Nothing in it checks that a core reset clears the decal bit, or that a
``MODE`` beat, which carries slot 0 and quad 0, never acts as a forwarding source for quad 0 of slot 0.
Twelve edits of the patched RTL were run through both runs, by hand, with ``sed`` on a copy and ``make
decal-base-fails DECAL_BASE_RTL=COPY``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - edit
     - ``config_decal``
     - ``decal``
   * - ``decal = 1'b0``
     - fails (1 error)
     - fails
   * - ``decal = 1'b1``
     - fails (2 errors)
     - fails
   * - ``decal = mode[2]``
     - fails (2 errors)
     - fails
   * - ``direction ? greater : !greater`` (direction 0 as the base)
     - fails (1 error)
     - fails
   * - ``direction ? !less : less`` (direction 1 as the base)
     - passes
     - fails
   * - ``direction ? less : greater`` (orders swapped)
     - passes
     - fails
   * - ``direction ? greater : greater``
     - passes
     - fails
   * - ``direction ? less : less``
     - passes
     - fails
   * - reset keeps ``mode[1]`` (``mode <= mode & 8'h02``)
     - passes
     - fails
   * - a ``MODE`` beat 2 ahead forwards (``near2_3``)
     - passes
     - fails (4 errors)
   * - a ``MODE`` beat 3 ahead forwards (``near3_3``)
     - passes
     - fails (8 errors)
   * - a ``MODE`` beat 1 ahead forwards (``near1_3``)
     - passes
     - passes

A failure without a count stopped after ten errors. The last edit cannot be seen at the ports. The top
raises ``consume`` in the cycle after it sends a ``MODE`` beat, and the barrier leaves the link buffers
only then (read from the RTL of the flush unit), so a quad reaches a slice two or more cycles behind a
``MODE`` beat and never one.

The new run ``decal`` comes from ``eco/decal_cases.patch``, which adds ``make_decal`` to the case
generator. Each link feeds its own slice with one tile, which takes slot 0, over four quads, so a pixel
comes back 1, 2, 3, 4 or more beats later and takes every forwarding source as well as the written
list. Depths lie within 2 of a base depth, so most compares are equal and the rest go either way, and
every list overflows. In each direction the decal bit is set, cleared and set again by ``MODE`` beats
that keep the direction and do not flush, 24 quads a link after each. Each ``MODE`` beat follows a
quad other than 0 and is followed by quad 0 one, two or three beats later on the link. Last, a core
reset alone, and 24 quads a link with no ``MODE`` beat, which must take the base order in direction 0.
``make eco-rtl`` now copies ``model/`` and ``tests/cases`` too, writes the cases again with the patched
generator and fails if any committed case changes. That check failed as it must on a further patch that
changed the seed of ``config`` (``eco: the patched generator changes tests/cases/config.expect.hex``).

Testbench, coverage and mutants
-------------------------------

``signoff run signoff/oitc_slice_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/eco/function/slice`` and the same for ``oitc_top_eco`` with ``--out build/eco/function/top``,
after ``make eco-rtl``, with the ``decal`` run as described above. Both ended ``SIGNOFF PARTIAL`` with
every check that ran passed. An earlier pair of runs, with a ``decal`` run that had neither the core
reset nor the placed quad 0, gave the same coverage and mutant figures.

================  ==============================  ==============================
figure            ``oitc_slice_eco`` (2 min 4 s)  ``oitc_top_eco`` (6 min 57 s)
================  ==============================  ==============================
lock              2 of 2                          2 of 2
design            14 of 14                        14 of 14
bench             13 of 13 (10 runs)              14 of 14 (10 runs)
lines             99.35% (306 of 308)             99.20% (741 of 747)
branches          99.26% (135 of 136)             98.70% (304 of 308)
mutants, all      29 of 30 (1 equivalent)         30 of 30 (2 equivalent, 2 set aside)
mutants, control  18 of 20 (2 equivalent,         19 of 20
                  2 set aside)
frags per cycle   16                              16
================  ==============================  ==============================

The survivors are those that the base already has, with the reasons of Top-level testbench, section
Mutants: slice 20 and 112 (``beat_type == BEAT_DRAIN`` stuck at 1 in ``beat_reads``, lanes 3 and 0) and
102 (``open_here`` without the beat type and open flag, slot 3), and top 94 (``open_here`` without the
beat type, slot 0 of ``u_slice3``). Neither draw put a mutant on the decal select or on
``decal = mode[1]``, which is why the edits above were run by hand.

Not checked
-----------

- Gate-level simulation of the revision's netlists. ``gatesim`` was not in these runs.
- ``config_decal`` and ``decal`` ran in the simulator through ``tools/simulate.sh`` and, in the
  sign-off runs, in Verilator. The hand edits above ran in the simulator only.
- The reset simulations (``reset-x``) were not run on the decal revision. Its only new flop is reset
  with the mode register.
