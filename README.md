# OIT fragment-list compressor

This repository holds the order-independent-transparency fragment-list compressor of a GPU render
output partition, in ASAP7 at 900 MHz. Shaded 2x2 quads arrive on four valid/ready links, each covered
pixel's 64-bit node is inserted into a sorted per-pixel list (three node slots), a full list evicts its
farthest node into a blended tail node, and each closed tile drains to the L2 fabric as packed blocks
through two two-clock FIFOs. The unit is one top partition, `oitc_top`, with four placed copies of the
hardened slice `oitc_slice`. It comes in two revisions: the base, and the decal revision, which sorts a
fragment of equal depth ahead of the existing node while bit 1 of the mode byte is set. The decal
revision is an ECO on the routed base slice (`oitc_slice_eco`), and its top is the base top's layout
with those slices in it (`oitc_top_eco`). The specification is
[doc/specification.rst](doc/specification.rst), the ports are in [doc/interface.rst](doc/interface.rst),
and the hand-off of both revisions is described in [doc/integration.rst](doc/integration.rst).

![Routed top](doc/images/top.png)

The picture is the routed top (`make picture-top`, Top routing, run 8) without its supply mesh: the four
slices, the centre column with the intake, crossbar, residency and drain logic and its three SRAMs, and
the beat and drain buses in the north and south bands. The routed slice is in
[doc/images/slice.png](doc/images/slice.png).

## Release 1.0

Release 1.0 of both revisions is declared at this commit. Every level is built by make from this
repository and judged by the sign-off command:

| level | recorded run | release run (`--release`) |
|---|---|---|
| `oitc_slice` | SIGNOFF PASS (Slice sign-off 3) | SIGNOFF PASS (Slice sign-off 4, and Slice sign-off 6 with the slice testbench) |
| `oitc_top` | SIGNOFF PASS (Top sign-off 6) | SIGNOFF PASS (Top sign-off 7) |
| `oitc_slice_eco` | SIGNOFF PASS (Decal slice sign-off 1) | SIGNOFF PASS (Decal slice sign-off 2, and Decal slice sign-off 4 with the slice testbench) |
| `oitc_top_eco` | SIGNOFF OPEN, 30 checks passed, `frozen` open (Decal top sign-off 1) | SIGNOFF PASS, 32 checks passed (Decal top sign-off 3) |

Both revisions are signed off at both levels, and nothing stands in `signoff/pending`. The decal
revision's top is the base top's layout unchanged. Its frozen check starts from the base top's routed
layout before filler cells, because the sign-off command refuses a start equal to the final layout,
and it found no cell added, removed or moved and no net rerouted (Decal top sign-off 3).
`make frozen-top-eco` compares the whole final DEF, netlist, LEF and SPEF with the base top's as well.

## Targets and results

The targets are those of the requirements (section 3 and, for the decal revision, section 8) as the
locked limits state them. The figures come from commit f96e62e. `make signoff` from a clean clone of
it (Make sign-off 1) and of commit 250da44 (Make sign-off 2, the first whole run that ended without
error) gave every sign-off figure of the runs named beside them again, with the DEF, netlists and views
of all four levels equal byte for byte to the checkout's build and the GDS equal in layout. Later
commits added a make rule for the decal slice's chain report, the revision proof and the slice
testbench in the slices' sign-off files, and changed no RTL or constraint and no layout that make
builds. `runs/` has each record. Figures marked *est.* rest on the typical-only views of the register
files and the SRAM (see below).

| target | base revision | decal revision | run |
|---|---|---|---|
| core clock 900 MHz (1111 ps), SS with 5% OCV, 33 ps setup uncertainty | slice: setup +37.3 ps at SS, hold +9.8 ps at FF; top: setup +36.3 ps, hold +9.0 ps, both modes (*est.*) | slice: setup +26.7 ps, hold +9.8 ps; top: setup +36.3 ps, hold +9.0 ps (*est.*) | Slice sign-off 4, Top sign-off 6 and 7; Decal slice sign-off 1 and 2, Decal top sign-off 1 and 3 |
| L2 clock 1.1 GHz (909 ps), asynchronous | met in the top's slack; the four synchronized crossings and the scan lockup crossing bounded to 909 ps | the same layout and constraints | Top sign-off 6; Decal top sign-off 1 |
| flat timing across the hierarchy, on sign-off's parasitics | setup +34.2 ps at SS, hold +9.0 ps at FF, both modes, all four slices; worst crossing +206.7 ps and +17.0 ps (*est.*) | setup +20.6 ps at SS (lane 2 of each slice), hold +9.0 ps at FF, both modes; worst crossing +205.8 ps and +17.0 ps (*est.*) | Flat timing 2 |
| fragment input delay 450 ps, drain output delay 410 ps, port skew | held by the constraints; port skew `clk` 37.1 ps of 55.6, `l2_clk` 25.4 ps of 45.5 | the same top layout | Top sign-off 6; Top routing 8 |
| SLVT at most 32% of cells | 0% at both levels | 0% at both levels | own check (`make own-checks`, `make eco-checks`) |
| slice utilisation 52% | 52.6% placed; 56.0% on the core after the tree and hold buffers | the base placement with 42 cells added | own check; Decal slice ECO 2 |
| channels between partitions at most 12 um | 7.6 um | the same top layout | top floorplan check |
| static drop 3% a rail, 1.5% slice and 1.5% top | slice 0.52% and 0.50%, top 0.80% and 0.73%, added 1.32% (VDD) and 1.23% (VSS) (*est.*) | slice 0.52% and 0.50%, top 0.80% and 0.73%, added 1.32% and 1.23% (*est.*) | Slice sign-off 4, Top sign-off 6, own check |
| scan chains within 5% | slice 861 and 862; top 4,281 and 4,282 (0.02%) | slice 861 to 863; top 4,281 to 4,285 (0.09%) | own checks |
| 16 fragments a cycle sustained | 16.000 (`FIGURE frags_per_cycle`) | 16.000 | testbench run `workload` in each sign-off |
| power | 374.9 mW at TT on the workload run, each slice 87.87 mW (*est.*) | 374.9 mW at TT, each slice 87.87 mW (*est.*) | Top sign-off 6; Decal top sign-off 1 |
| outline | slice 16,702 um2 (goal 16,250 to 16,900); top 108,396 um2 (goal at most 111,000) | the same outlines | Slice sign-off 4, Top sign-off 6, the decal sign-offs |
| ECO: at most 150 gates and one flop, at most 2% of the instances moved | -- | 41 gates and one flop added, one cell removed, none moved (`goals`, `frozen`); the top unchanged (`frozen`) | Decal slice sign-off 1, Decal top sign-off 3 |
| ECO: insertion loop's setup positive at SS with no exception | -- | +26.7 ps at sign-off (`g_lane[2].u_lane.node4[42]` to `evicted[36]`), +7.5 ps in the flow's timing | Decal slice sign-off 1, Decal slice ECO 2 |
| ECO: scan shift through every chain of the ECO netlist | -- | 8 of 8 slice chains; 8 of 8 top chains through the revision's slices | Decal slice ECO 2, own check |
| unit about 126,000 cells and 83 macros | 130,287 cells and 67 macros at three node slots: the top's own logic is 5,500 cells over its plan, and three slots need 16 register files a slice instead of 20 (specification, Sizes and margins) | the same, with 42 cells added to each slice by the ECO | Top sign-off 6 (`all_levels_cells`) |
| slice about 28,000 cells, 3 to 4 node slots | 27,707 cells at 3 node slots (31,559 at 4) | 27,718 | slice synthesis in sign-off |
| top about 14,000 cells of its own | 19,500 (planned size corrected in the specification) | the same netlist | top synthesis in sign-off |

## Estimates and what was not checked

- The register files and the header SRAM have timing views at the typical corner only. Sign-off derates
  them by 10% on each side, so every setup and hold figure above, at both levels and in both revisions,
  is an estimate for the paths that touch them. Power and the static drop take the memories' power from
  their typical Liberty and are estimates too.
- Sign-off's DRC runs on sampled windows: 36 of the slice's 168 and 225 of the top's 1,122. Four more
  draws of the slice and two of the top passed (Further DRC draws 1), but draws can share windows and
  the windows covered in all were not counted, so neither die is known to be clean as a whole. The kit has no LVS deck, so LVS traces the metal to the cells' pins and
  extracts no device.
- Equivalence holds `scan_en` at 0 and compares no scan output. In the slice's final netlist 152 of
  23,059 compare points (tail merge results) rest on 20,000 random cycles rather than a proof.
- Power comes from a run without cell delays, so glitch power is left out.
- Slice mutants 20 and 112 and top mutant 94 survive; they cannot be seen at the top's ports
  ([tb/README.rst](tb/README.rst)). Slice mutant 102 is caught by the slice testbench, which the
  sign-off command runs for the slice's coverage and mutants but neither on the netlists nor at a
  release, where 102 still counts as a survivor (Slice sign-off 5 and 6).
- The SLVT check has only been seen counting SLVT cells on its bad inputs, as no level uses any.
- The decal revision leaves two cases to the driver team (design review, rows D1 and D2): decals at the
  tail's depth or stacked beyond three slots blend under the tail, and a surface and a decal of equal
  depth in two passes over one tile are not reordered.
- Commit e02b3fb is proven equivalent to its parent by sequential miters of the two RTL versions
  (`make revision`, Revision proof 1 and 2) in functional mode only, with the register files starting
  equal, from any reset start and from any power-up start of the parent with a consistent drain mask.
  Scan mode and revision start states with two kind bits in one stage are not covered (doc/loop.rst).
- In the decal slice, lane 2's insertion loop keeps +7.5 ps of setup slack in the flow's timing and
  +26.7 ps at sign-off, the revision's thinnest margin.

## Status

Closed:

- specification, interface, integration notes, design review, loop document and pin order (`doc/`)
- protocol models of tile residency and of the lane pipeline, with the known-bad variants failing
  (`make model`)
- reference model, generated cases and the top-level testbench: nine runs on the base and ten on the decal revision,
  mutants within both bars at both levels of both revisions, and a slice testbench of two runs with
  beats that the top never sends
- RTL of both levels, frozen at commit 6a3b7ed, and the decal revision as patches in `eco/`
- both levels of the base through synthesis, floorplan, grid, scan, clock trees, routing, routed ECO,
  GDS and the hand-off views; the layout is built against the constraints that sign it off
- the decal revision's slice as a scripted ECO on the routed base slice (41 gates and one flop), and
  its top as the base top's layout with those slices, with GDS and views of both
- equivalence of both revisions' netlists with their RTL, and of the decal slice with the bit held at 0
  against the base (doc/integration.rst, section Equivalence results)
- the project's own checks on each revision: SLVT share, slice utilisation, channels, the drop of both
  levels added, scan balance, scan shift of the routed slice and top, four-state reset, flat timing
  on sign-off's parasitics, the hold paths that the false paths remove, routing use of the congested
  regions, each seen failing on its bad input (`make own-checks`, `make own-checks-bad`,
  `make eco-checks`, `make flat-timing`, `make flat-timing-eco`, `make flat-timing-bad`)
- the loop restructurings with their slack before and after, and commit e02b3fb proven equal to its
  parent in functional mode (doc/loop.rst)
- CI: `make test` from a clean clone (`runs/ci_timing.rst`, run 8 at commit ec3dfe7 passed in 20 minutes)
- `make signoff` from a clean clone: all four levels built, signed off (SIGNOFF PASS each) and put
  through the own checks of both revisions, ending without error in 210 minutes, with the build equal
  to the checkout's (Make sign-off 2, commit 250da44)

Open:

- the equivalence of commit e02b3fb with its parent in scan mode and from the start states above
- the design review's rows D1 and D2, which wait for the driver team's decision

## Building and testing

`make test` is the test command: it runs what CI runs (the sign-off command's lock, design, testbench,
coverage and mutant checks at both levels of both revisions, the four-state reset simulation, the slice
through global placement with its floorplan and scan check, equivalence of the placed slice with its
RTL, the early constraint checks of both levels and the top's placement with its floorplan check).
`make slice` and `make top` take each level of the base to GDS and its views, `make slice-eco` and
`make top-eco` build the decal revision from them, and `make signoff` rebuilds all four levels from a
clean checkout, runs the sign-off command on each and then the project's own checks. `make model` runs
the protocol models (outside CI, needs the `rumur` package), and `make loop` and `make revision` the
loop measurements and the revision proof of [doc/loop.rst](doc/loop.rst).

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off), the open layout tools (OpenROAD, KLayout, Verilator) and the synthesis,
placement and routing, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
whose commands stand only in `tools/`. Build output goes to `build/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | the decal revision as patches to copies of the RTL, the reference model and the cases, and its function checks |
| `macros/` | simulation models of the register files and the SRAM |
| `tb/`, `tests/cases/`, `model/` | top-level and slice testbenches, reset simulation, generated cases, the reference model and case generator |
| `formal/` | protocol models of tile residency and of the lane pipeline |
| `constraints/` | timing constraints by level and mode |
| `flow/`, `tools/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, view, flat timing, loop and simulation scripts |
| `checks/`, `tests/checks/` | the project's own checks of the targets, and the bad inputs that each must fail on |
| `signoff/` | sign-off configurations, the locked limits and open items |
| `doc/`, `runs/` | specification, interface, integration notes, design review, loop document, pin order, run records |
