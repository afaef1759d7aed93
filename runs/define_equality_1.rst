Size define, run 1
==================

Commit be10624 sets the node slots a list from the define ``OITC_NODE_SLOTS`` where a level's design
description gives it, and keeps 3 otherwise, so that the four-slot derivative is built from the same
RTL with no parameter override on the hardened slice. This run shows that release 1.1's builds read
the same as before, both across that commit and at the commit of the README's figures.

Three clean clones of the repository, each with a build folder of its own and nothing built before,
and the checkout itself, whose build folder was empty on this machine, ran ``make slice`` and then
``make top`` (three slots, the default) at the flow's pinned four threads, at these commits:

===========  =========================================================================================
commit       what it is
===========  =========================================================================================
6b1ed5b      release 1.1 as it was signed off and rebuilt by Make sign-off, run 3
c2e94e1      the parent of be10624: the synthesis script takes a ``defines=`` word, none given
be10624      the define in the package
41cb30d      the checkout's build (``make slice top``), with every four-slot change in
===========  =========================================================================================

Every netlist, DEF, LEF, Liberty, SPEF and SDC file under ``build/oitc_slice`` and ``build/oitc_top``
was compared by its SHA-256 sum (137 files at each commit), and the GDS layouts with
``flow/compare_gds.py``, which compares them cell for cell, since a GDS file carries the time it was
written.

* c2e94e1 against be10624: all 137 files are equal byte for byte, among them the synthesized netlists
  and the final DEFs of both levels::

      cf4880480bb4f904c0c1623d8e2b23b5020a68b4a31509b1aefa85e635c0f793  oitc_slice/synth/synth.v
      dc8c31302dc2cda058b7c416dbaeca1041a0eedd19531e29a67f7e8fcb2c5cde  oitc_slice/final/final.def
      142a871295642eaf7a5c392aa6875b6321f133457a1967c597d143f55a1911f9  oitc_top/synth/synth.v
      75b92b70375e669a81ecb5c2d01e7bcbdfd20e971669607d8a18e0bddb028615  oitc_top/final/final.def

  and both GDS layouts are identical (437 cells in the slice's, 215 in the top's).
* 6b1ed5b against c2e94e1 and be10624: all 137 files equal, GDS identical.
* 6b1ed5b against 41cb30d: 136 of the 137 files are equal, the four files above among them, and both
  GDS layouts are identical. The one that differs is ``oitc_slice/synth/synth.sdc``, the copy of the
  slice's functional constraints that synthesis keeps beside its netlist: since commit a10efbf the
  constraints read the port budgets from ``SLICE_PORT_BUDGETS`` and default to the same 650, 20 and
  -16 ps, so the text differs and the netlist, the layout and the written SDC view
  (``oitc_slice/views/oitc_slice.sdc``) do not.

Not compared here: the decal revision's levels, which the ECO script and the copy make from these
(``make slice-eco top-eco`` ran in the checkout after this comparison, and their sign-off is not
repeated in this run).
