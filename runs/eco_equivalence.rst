Decal revision: equivalence, run 1
==================================

The decal revision changes the slice alone, by one flop (``mode[1]``) and the insert-position selects
of the four lanes. Two proofs bound the change. With ``mode[1]`` held at 0 the revision's netlist must
equal the base RTL, so nothing else changed, and the patched RTL must equal the revision's netlist.
Both ran on the revision's synthesized slice and on its final netlist, as the revision's own flow wrote
them, between commits dbd4970 and d88a23d (the same RTL):

==========================================  ============  =======  =============
netlist                                     cells         flops    sha256 starts
==========================================  ============  =======  =============
``build/oitc_slice_eco/synth/synth.v``      27,734        6,896    37b5c8b57965
``build/oitc_slice_eco/final/oitc_slice.v`` (routed)      6,896    b6eb448969b5
``build/oitc_slice/synth/synth.v`` (base)   27,723        6,895    cf4880480bb4
``build/oitc_slice/final/oitc_slice.v``     (routed)      6,895    435f0a8e0d81
==========================================  ============  =======  =============

Every proof uses the job of ``make equiv-slice``: the equivalence script of ``tools/`` with the slice's
settings (``clocks=clk resets=rst_n reset_cycles=3``), replace mode with free registers, and the hints
of a synthesis of the same revision. The final netlists are stitched, so their proofs add the settings
of ``make equiv-slice-place`` (``scan_en`` held at 0, ``scan_out`` taken off both sides). Each target
lies in ``eco/function.mk`` and reruns only when the content of its inputs changes. A tied netlist is a
copy written by ``eco/tie_register.py``, which removes the ``mode[1]`` flop and drives its ``QN`` net
with the complement of the held value (``_00538_`` in the synthesized netlist, ``eco_decal_low`` in
the final one).

Proofs
------

.. list-table::
   :header-rows: 1
   :widths: 24 20 30 16 10

   * - target
     - reference
     - netlist
     - result
     - time
   * - ``equiv-decal-off``
     - base RTL
     - revision, synthesized, ``mode[1]`` at 0
     - equivalent
     - 26 s
   * - ``equiv-decal-off-final``
     - base RTL
     - revision, final, ``mode[1]`` at 0
     - equivalent
     - 67 s
   * - ``equiv-decal-rtl``
     - patched RTL
     - revision, synthesized
     - equivalent
     - 6 s
   * - ``equiv-decal-rtl-final``
     - patched RTL
     - revision, final
     - equivalent
     - 6 s
   * - ``equiv-decal-on-bad``
     - base RTL
     - revision, synthesized, ``mode[1]`` at 1
     - not equivalent, as required
     - 39 s
   * - ``equiv-decal-on-bad-final``
     - base RTL
     - revision, final, ``mode[1]`` at 1
     - not equivalent, as required
     - 39 s
   * - ``equiv-decal-rtl-bad``
     - patched RTL
     - base, synthesized
     - not equivalent, as required
     - 111 s
   * - ``equiv-decal-rtl-bad-final``
     - patched RTL
     - base, final
     - not equivalent, as required
     - 96 s

Times are the checker's wall time on four threads. The proofs on the synthesized netlists compared 78
outputs, those on the final netlists 70 (``scan_out`` removed), and every one compared the 2,304 input
pins of the 16 register files, with no point left open. The passing proofs started from three cycles
of reset with registers matched by behaviour and the register files compared at their pins, and the
final netlists' proofs held ``scan_en`` at 0. The failing checks must end with exit 1, a difference
found, and any other exit fails the target (2 is no answer). Each named a write-data pin of a register
file first (``g_lane[0].u_lane.g_slot[0].u_list.u_macro.wdata_in[29]``). The tool's own lines are in
``tools/logs/equiv_slice_eco.txt``.

The wrapper of the failing checks was itself seen to fail once: asked to find a difference where
there is none (the synthesized netlist at 0, against the base RTL), it stopped with ``equivalence:
exit 0, expected 1 (a difference)``.

What the proofs leave out
-------------------------

- The decal bit at 1 in ``equiv-decal-off`` and ``equiv-decal-off-final``. Only the proofs against
  the patched RTL and the ``config_decal`` and ``decal`` runs (Decal revision: function, run 1) cover
  the order with the bit set.
- The ``mode[1]`` flop itself in the proofs that hold it, which take it out of the netlist. Its reset
  and load enable are covered by the proofs against the patched RTL.
- Scan mode in the final netlists, where ``scan_en`` is held at 0 and no ``scan_out`` is compared.
  The synthesized netlists have no chains, and their proofs leave ``scan_en`` free.
- The 16 register files, which are compared at their pins only.
- Power-up. Each proof starts after three cycles of ``rst_n`` low, and registers are matched by
  behaviour, not one to one by name.
- Values that the RTL leaves unknown (``golden_x: dont_care``), which may take any value in the
  netlist.
- The top. The revision does not change it, and no proof was run at the top level.
