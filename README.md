# OIT fragment-list compressor

This repository holds the order-independent-transparency fragment-list compressor of a GPU render
output partition, in ASAP7 at 900 MHz. Shaded 2x2 quads arrive on four valid/ready links, each covered
pixel's 64-bit node is inserted into a sorted per-pixel list (three node slots), a full list evicts its
farthest node into a blended tail node, and each closed tile drains to the L2 fabric as packed blocks
through two two-clock FIFOs. The unit is one top partition, `oitc_top`, with four placed copies of the
hardened slice `oitc_slice`. It comes in two revisions: the base, and the decal revision, which sorts a
fragment of equal depth ahead of the existing node while bit 1 of the mode byte is set. The decal
revision is an ECO on the routed base slice (`oitc_slice_eco`), and its top is the base top's layout
with those slices in it (`oitc_top_eco`). Release 2.0 adds the four-node-slot derivative of both
revisions (`oitc4_slice`, `oitc4_top`, `oitc4_slice_eco`, `oitc4_top_eco`), built from the same RTL.
The specification is
[doc/specification.rst](doc/specification.rst), the ports are in [doc/interface.rst](doc/interface.rst),
and the hand-off of both revisions is described in [doc/integration.rst](doc/integration.rst).

![Routed top](doc/images/top.png)

The picture is the routed top (`make picture-top`, Top hold, run 2, build J) without its supply mesh: the four
slices, the centre column with the intake, crossbar, residency and drain logic and its three SRAMs, and
the beat and drain buses in the north and south bands. The routed slice is in
[doc/images/slice.png](doc/images/slice.png).

## Release 1.1

Release 1.1 of both revisions spends the unit's hold cells where paths really are short. It is built
by make from this repository and judged by the sign-off command, as release 1.0 was. Release 1.0
stays buildable from commit d2b36b2.

| level | recorded run | release run (`--release`) |
|---|---|---|
| `oitc_slice` | SIGNOFF PASS, 28 checks (Slice sign-off 8) | SIGNOFF PASS, 29 checks (Slice sign-off 9) |
| `oitc_top` | SIGNOFF PASS, 30 checks (Top sign-off 13) | SIGNOFF PASS, 31 checks (Top sign-off 14) |
| `oitc_slice_eco` | SIGNOFF PASS, 29 checks (Decal slice sign-off 5) | SIGNOFF PASS, 30 checks (Decal slice sign-off 6) |
| `oitc_top_eco` | SIGNOFF PASS, 31 checks (Decal top sign-off 9) | SIGNOFF PASS, 32 checks (Decal top sign-off 10) |

Every level ended SIGNOFF PASS, in its recorded run and in its release run. Flat timing of both
revisions and the own checks of both revisions passed on these layouts (Release 1.1, sign-off and
checks). `make signoff` from a clean clone of commit 6b1ed5b rebuilt all four levels, signed each off
(SIGNOFF PASS, every `record` check passing), ran the own checks of both revisions and the hold
targets, and ended without error in 203 minutes, with layouts equal to the checkout's (Make sign-off
3). The top's hold target is missed in both revisions (see below) and stands in `signoff/pending`.

The slice's hold cells were removed at their causes (specification, section Hold): the register files
are clocked from a head of their own ahead of the registers that write them, the scan chains are
stitched again by clock leaf once the tree stands, the slice's least port delays are the top's earliest
arrivals (specification, section Least delays at the slice ports), and hold is repaired with the kit's
delay cells alone. The repairs keep 60 ps of setup on the insertion registers for the decal ECO.

The top's changes (Top hold, runs 1 and 2):

- Hold is repaired with its two longest delay cells.
- On global routes, repair mends only the ends that miss.
- Each delay cell whose paths keep their margin without it goes out again. This also lifted the
  crossbar's paths from the residency, which carried cells that hold did not need: setup went from
  +28.2 ps to +52.7 ps.
- The routed ECO holds every slice input to the slice's least input delay after the slice's registers'
  clock.

The targets count the cells of every hold step, those of hold repair and those of the top's routed
ECO. Release 1.1's top holds 4,168 hold cells against at most 4,066, half of release 1.0's 8,133, and
misses its target by 102 in both revisions (`make hold-targets`, Hold census, run 4). Part of the cut
moved from the repair on global routes to the routed ECO's port cells, which the earlier count by name
left out. The slices hold 1,407 against at most 2,477.

Figures from the census (`make census`, Hold census, runs 1 to 4) and from sign-off:

| figure | slice 1.0 | slice 1.1 | top 1.0 | top 1.1 | decal slice 1.0 | decal slice 1.1 |
|---|---|---|---|---|---|---|
| hold cells of every step (target: half of 1.0) | 4,954 | 1,407 | 8,133 (7,758 of repair, 375 port hold) | 4,168 (3,185 of repair, 860 port hold, 123 slice-input hold), target 4,066 missed | 4,954 | 1,407 |
| standard cells, area | 36,292, 5,349.1 um2 | 32,613, 5,035.0 um2 | 34,150, 4,874.6 um2 | 31,579, 4,784.7 um2 | 36,333, 5,354.2 um2 | 32,655, 5,040.4 um2 |
| power at TT, workload run (*est.*) | 87.87 mW | 87.68 mW | 374.90 mW | 374.10 mW | 87.87 mW | 87.68 mW |
| setup at SS, sign-off | +37.3 ps | +38.6 ps | +36.3 ps | +52.7 ps | +26.7 ps | +38.6 ps |
| hold at FF, sign-off | +9.8 ps | +7.4 ps | +9.0 ps | +7.3 ps | +9.8 ps | +7.4 ps |
| port skew `clk` at SS | 44.0 ps | 12.8 ps | 37.1 ps | 47.8 ps | 43.9 ps | 12.8 ps |
| insertion paths, setup at SS, sign-off | +84.7 ps | +93.9 ps | -- | -- | +26.7 ps | +52.0 ps |
| insertion loop alone (base) and the ECO's loop check (decal), flow's extraction | +75.4 ps, four hold cells on it | +93.3 ps, none on it | -- | -- | +7.5 ps (flow) | +34.0 ps (flow) |

Runs: Slice sign-off 4 and 8, Top sign-off 6 and 13, Decal slice sign-off 1 and 5, `make
loop-signoff`, `make eco-report` (Slice hold, run 1). The slice's utilisation by the utilisation
check's definition (standard cells, tap cells and register files over the core) is 52.6% placed and
54.1% final, where release 1.0 ended at 56.0%. Sign-off's own `utilisation_pct` divides by the
placement rows' bounding box and reads 62.0% (64.2% for release 1.0), see the specification, section
Area and utilisation.

## Release 2.0: the four-slot derivative

Release 2.0 builds the same frozen RTL at four node slots a list, the plan's own size: the levels
`oitc4_slice` and `oitc4_top` and the decal revision's `oitc4_slice_eco` and `oitc4_top_eco`, with 20
register files a slice and 83 macros in the unit. The size is set by the define `OITC_NODE_SLOTS=4`
in each level's design description, `make SLOTS=4` builds every level in folders of its own, and
release 1.1 is built from the same sources unchanged: its netlists, DEFs and views are equal byte for
byte before and after the define's commit and at commit 41cb30d, and its GDS layouts cell for cell
(Size define, run 1; specification, section Four-node-slot derivative). The figures below come from the
layouts of commit 41cb30d, rebuilt by make from an empty build folder and signed off at that commit
(Release 2.0, sign-off and checks); later commits add records, documents, make targets and sign-off
settings, and change no layout (Make sign-off, run 4 rebuilt both sizes' base slices and tops from a clean
clone on the same figures).

| level | recorded run | release run (`--release`) |
|---|---|---|
| `oitc4_slice` | SIGNOFF PASS, 28 checks (Four-slot slice sign-off 4) | SIGNOFF PASS, 29 checks (Four-slot slice sign-off 5) |
| `oitc4_top` | SIGNOFF PASS, 30 checks (Four-slot top sign-off 1) | SIGNOFF PASS, 31 checks (Four-slot top sign-off 2) |
| `oitc4_slice_eco` | SIGNOFF PASS, 29 checks (Four-slot decal slice sign-off 1) | SIGNOFF PASS, 30 checks (Four-slot decal slice sign-off 2) |
| `oitc4_top_eco` | SIGNOFF PASS, 31 checks (Four-slot decal top sign-off 1) | SIGNOFF PASS, 32 checks (Four-slot decal top sign-off 2) |

The rebuilt slices were signed off again on the same figures (Four-slot slice sign-off 6, Four-slot
decal slice sign-off 3, each SIGNOFF PASS with its `record` check met).

| target | base revision | decal revision | run |
|---|---|---|---|
| core clock 900 MHz, SS with 5% OCV, 33 ps setup uncertainty | slice: setup +48.9 ps at SS, hold +10.7 ps at FF; top: +53.8 ps and +5.0 ps (*est.*) | slice: +48.7 ps and +10.9 ps; top: +53.8 ps and +5.0 ps (*est.*) | the sign-off runs above |
| flat timing across the hierarchy, on sign-off's parasitics | setup +48.5 ps at SS, hold +5.0 ps at FF, all four slices, both modes; crossings +140.1 ps and +14.8 ps; every slice input at least +30.0 ps after its registers' mean clock, against the least input delay of +20 ps | setup +31.7 ps at SS (lane 0's loop in `u_slice0`, the ECO's path), hold +5.0 ps at FF; crossings +140.1 ps and +14.8 ps; earliest inputs as in the base | Four-slot flat timing, run 1; Release 2.0, sign-off and checks |
| insertion loop with no exception | +116.2, +127.0 and +106.1 ps at SS at placement, after the tree and after routing; +116.6 ps at sign-off; no restructuring needed | the ECO's loop check +18.0 ps (flow); +49.4 ps at sign-off | Four-slot slice, runs 1 to 4; Release 2.0, sign-off and checks |
| slice utilisation 52% | 52.6% placed, 54.1% final | the base placement, nothing moved | utilisation check |
| outline goals | slice 151.254 x 130.680 um, 19,766 um2 (19,400 to 20,200); top 704.214 x 176.040 um, 123,970 um2 (at most 128,000) | the same | sign-off `goals` |
| channels at most 12 um | 7.722 um | the same | top floorplan check |
| top `clk` port skew at or below release 1.0's 37.1 ps | 30.2 ps at SS (sign-off's `clocks` check; its port skew figure, 32.0 ps, is `l2_clk`'s, against at most 45.5 ps) | the same layout | Four-slot top sign-off 3 |
| static drop 3% a rail | VDD 1.067% (slice 0.501%, top 0.566%), VSS 1.343% (*est.*) | the same | own check of both levels |
| hold cells of every step | slice 2,176 of at most 2,849; top 2,856 of at most 4,066 | the same | `make SLOTS=4 hold-targets` |
| scan chains within 5%, scan shift of every chain | slice 991 and 992; top 4,799 and 4,800; 8 of 8 chains shift at both levels | slice 991 to 992; top 4,799 to 4,803; 8 of 8 at both levels | own checks |
| 16 fragments a cycle | 16.000 | 16.000 | testbench run `workload` in each sign-off |
| power at TT on the workload run | slice 107.8 mW; unit 454.39 mW (*est.*) | 107.8 mW; 454.41 mW (*est.*) | the sign-off runs above |
| ECO: at most 150 gates and one flop, at most 2% moved | -- | 54 gates and one flop, one cell removed, none moved; clock tree, macros and pins frozen | Decal revision at four slots: slice ECO, run 1; `goals` and `frozen` |
| unit size against the plan's 126,000 cells and 83 macros | 143,495 cells and 83 macros | 144,707 cells | `all_levels_cells` of the top's sign-off |

The boundary between the top and the slices was derived again for the longer beat flight: the top
owns 671 ps of each slice port path and the slice 407 ps (Boundary budget, run 1; specification,
section Derivative boundary budgets), and the least port delays of +20 ps and -16 ps keep 10 ps and
1.5 ps on the derivative's own top at FF (Four-slot flat timing, run 1). The nets across the slice's
middle pair of register-file columns were measured at placement and global route (1,210 and 1,400 on
M6 of 1,809 free tracks), and none of the fences that were tried for the lanes' loops or the drain
buffer cut them below the placer's own placement, so the crossing was not cut (Four-slot slice, runs 1
to 4). Records: `runs/`, the rows from slice4 route 1.

![Routed four-slot top](doc/images/four_slots/top.png)

The routed four-slot top (`make SLOTS=4 picture-top`, the layout of Four-slot top sign-off 1): the
four wider slices, the centre column and the two bands, as in release 1.1. The routed four-slot slice,
with its five register-file columns, is in
[doc/images/four_slots/slice.png](doc/images/four_slots/slice.png) (`make SLOTS=4 picture-slice`).

## Targets and results of release 1.1

The targets are those of the requirements (section 3 and, for the decal revision, section 8) as the
locked limits state them. The figures of this section are release 1.1's, at three node
slots; the four-slot derivative's are in the section above. The figures come from the layouts of commit 4deef64, whose slices are those
of commit 3b0c665, unchanged. Make builds them from the RTL. The rows marked *1.0* give release 1.0's
figures (commit f96e62e, reproduced by Make sign-off 1 and 2), because they were not measured again on
release 1.1. Make sign-off 3 reproduced the figures of release 1.1 from a clean clone of commit 6b1ed5b.
The RTL is unchanged since
release 1.0. `runs/` has each record. Figures marked *est.* rest on the typical-only views of the
register files and the SRAM (see below).

| target | base revision | decal revision | run |
|---|---|---|---|
| core clock 900 MHz (1111 ps), SS with 5% OCV, 33 ps setup uncertainty | slice: setup +38.6 ps at SS, hold +7.4 ps at FF; top: +52.7 ps and +7.3 ps, both modes (*est.*) | slice: setup +38.6 ps, hold +7.4 ps; top: +52.7 ps and +7.3 ps (*est.*) | Slice sign-off 8 and 9, Top sign-off 13 and 14; Decal slice sign-off 5 and 6, Decal top sign-off 9 and 10 |
| L2 clock 1.1 GHz (909 ps), asynchronous | met in the top's slack; the four synchronized crossings and the scan lockup crossing bounded to 909 ps | the same layout and constraints | Top sign-off 6; Decal top sign-off 1 |
| flat timing across the hierarchy, on sign-off's parasitics | setup +37.7 ps at SS, hold +7.3 ps at FF, all four slices, both modes; worst crossing +102.2 ps and +20.5 ps; the slices' earliest inputs +23.3 to +40.1 ps after their registers' mean clock, against the least input delay of +20 ps (*est.*) | setup +37.7 ps, hold +7.3 ps; crossings +102.3 ps and +20.5 ps; earliest inputs +23.3 to +40.0 ps (*est.*) | Flat timing, runs 4 and 5 (Release 1.1, sign-off and checks) |
| fragment input delay 450 ps, drain output delay 410 ps, port skew | held by the constraints; top port skew `clk` 47.8 ps of 55.6; slice 12.8 ps | the same top layout | Top sign-off 13; Slice sign-off 8 |
| SLVT at most 32% of cells | 0% at both levels | 0% at both levels | own check (`make own-checks`, `make eco-checks`) |
| slice utilisation 52% | 52.6% placed, 54.1% final (cells, taps and register files over the core) | the base placement with 43 cells added | utilisation check (`make own-checks`) |
| channels between partitions at most 12 um | 7.6 um | the same top layout | top floorplan check |
| static drop 3% a rail, 1.5% slice and 1.5% top | slice 0.52%; top 0.86% (*est.*) | slice 0.52%; top 0.86% (*est.*) | Slice sign-off 8, Top sign-off 13 |
| scan chains within 5% | slice 861 and 862; top 4,281 and 4,282 (0.02%) | slice 861 to 863; top 4,281 to 4,285 (0.09%) | own checks |
| 16 fragments a cycle sustained | 16.000 (`FIGURE frags_per_cycle`) | 16.000 | testbench run `workload` in each sign-off |
| power | 374.10 mW at TT on the workload run, each slice 87.68 mW (*est.*) | 374.12 mW, each slice 87.68 mW (*est.*) | Top sign-off 13; Decal top sign-off 9 |
| outline | slice 16,702 um2 (goal 16,250 to 16,900); top 108,396 um2 (goal at most 111,000) | the same outlines | Slice sign-off 4, Top sign-off 6, the decal sign-offs |
| ECO: at most 150 gates and one flop, at most 2% of the instances moved | -- | 42 gates and one flop added, one cell removed, none moved (`goals`, `frozen`) | Decal slice sign-off 5 |
| ECO: insertion loop's setup positive at SS with no exception | -- | +52.0 ps at sign-off (`g_lane[0].u_lane.node4[47]` to `result_list[175]`), +34.0 ps in the flow's timing | Decal slice sign-off 5, `make eco-report` |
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
- In the decal slice, the insertion paths keep +34.0 ps of setup slack in the flow's timing and
  +52.0 ps at sign-off. The base repairs keep 60 ps in hand on them for the ECO, a figure set from
  release 1.0's ECO and not searched further.
- The slice's least port delays (+20 ps in, -16 ps out) come from release 1.0's top. The top's routed
  ECO keeps the input figure by its own reading of the slices' register clock, with a margin of 25 ps
  set from one comparison with flat timing (Top hold, run 2), and flat timing confirms it on this
  layout. A later layout change can move that difference.
- The top's hold recovery judges each cell on global routes, with 15 ps kept. The ECO's least margin of
  5 ps at every end on extracted wires backs it, and sign-off reads hold +7.3 ps at FF.

- Release 2.0 shares these limits. Its DRC ran on 45 of the slice's 224 windows and 256 of the top's
  1,278. Its surviving mutants are the slice's 20 and 112 and the top's 94, as at three slots, and the
  top's 24, which no case can reach: it changes the full compare only at a count of 6, and counts stop
  at 4 (Four-slot cases, run 1). Its decal slice's control draw also leaves mutant 106 surviving (18 of 20 caught,
  against at least 70%), the enable of a lane's stage-4 clock gate, not analysed (Marker on a full
  FIFO, run 1). In its decal slice, lane 0's insertion loop keeps +18.0 ps of setup in
  the flow's timing, +31.7 ps in flat timing and +49.4 ps at sign-off; a cut that would shorten it was
  not tried (Decal revision at four slots: slice ECO, run 1).

## Status

Closed:

- specification, interface, integration notes, design review, loop document and pin order (`doc/`)
- protocol models of tile residency and of the lane pipeline, with the known-bad variants failing
  (`make model`)
- reference model, generated cases and the top-level testbench: ten runs on the base and eleven on the decal revision,
  mutants within both bars at both levels of both revisions, and a slice testbench of two runs with
  beats that the top never sends
- RTL of both levels, frozen at commit 6a3b7ed, and the decal revision as patches in `eco/`
- both levels of the base through synthesis, floorplan, grid, scan, clock trees, routing, routed ECO,
  GDS and the hand-off views; the layout is built against the constraints that sign it off
- the decal revision's slice as a scripted ECO on the routed base slice (42 gates and one flop in release 1.1), and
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
- a marker that comes due on a full FIFO: the run `marker_wait` holds each channel low while a
  `FLUSH` drains 128 to 134 words into its FIFO, so that at one length that channel's marker waits
  for room while the other's is written. The flush unit with its marker flags' update condition
  inverted, which passed the nine earlier runs, fails it at both sizes (Marker on a full FIFO, run 1;
  [tb/README.rst](tb/README.rst), section Mutants)
- CI: `make test` from a clean clone (`runs/ci_timing.rst`, run 13 at commit 163acf9 passed its 23 steps in 28 minutes)
- hold census of every level (`make census`), release 1.0's as the before row, counting the cells of
  every hold step, and the causes of the slice's hold cells removed: 4,954 to 1,407 in each slice of both
  revisions, and the top's 8,133 to 4,168 (Hold census, runs 1 to 4; Slice hold, run 1; Top hold, runs 1
  and 2)
- release 1.1 of all four levels: recorded and released (SIGNOFF PASS), with the revision's ECO rebuilt
  on the new base and its own proofs and scan shift run again; the slices' hold cells at most half of
  release 1.0's, the top's setup at sign-off +52.7 ps (release 1.0: +36.3 ps), and the slices'
  least input delay kept in all four placements (Release 1.1, sign-off and checks; Top hold, run 2)
- `make signoff` from a clean clone of release 1.0: all four levels built, signed off (SIGNOFF PASS each)
  and put through the own checks of both revisions, ending without error in 210 minutes, with the build
  equal to the checkout's (Make sign-off 2, commit 250da44)
- `make signoff` from a clean clone of release 1.1: the same, with the hold targets of every level as
  they were then counted (hold repair's cells alone), ending without error in 203 minutes, with the
  build equal to the checkout's (Make sign-off 3, commit 6b1ed5b)

- release 2.0, the four-slot derivative: the size by a define with release 1.1's build unchanged (Size
  define, run 1), the cases at four slots with every run passing (Four-slot cases, run 1), the
  floorplans of both levels from the same scripts, the boundary budget and least port delays derived
  again and confirmed by flat timing, the loop with no restructuring, the full flow of both levels, the
  decal ECO on the four-slot base, the own checks of both revisions and the hold targets, and all four
  levels recorded and released (SIGNOFF PASS); CI runs the four-slot levels' function checks, reset
  simulations and early runs beside the three-slot steps (`runs/ci_timing.rst`, run 12 at commit
  8305616 passed its 23 steps in 19 minutes)

Open:

- release 2.0: the nets across the four-slot slice's middle pair of register-file columns were not cut
  below the placer's own placement by fencing the lanes' loops or the drain buffer (six fences and one blockage
  tried on placement, each raised the crossing; Four-slot slice, runs 1 to 4)
- release 2.0: `make signoff` from a clean clone with both sizes has not run whole. Its first run
  (Make sign-off, run 4) found the four-slot make taking the three-slot make's exported paths, and
  then both tops' constraint audits running out of sign-off's 60-minute time-out while the two tops
  were signed off side by side. Both are fixed (commit e3d237b, and the tops' sign-off files now allow
  three times the time-outs), and in the same build the slices and, once again, the tops signed off
  (SIGNOFF PASS; Top sign-off 15, Four-slot top sign-off 3); the own checks, the decal levels and the
  hold targets were not run there. The four levels were earlier rebuilt by make from an empty build
  folder and signed off by hand, and a clean clone of commit 3ff1652 rebuilt all four levels equal to
  them, every netlist, DEF, database and view byte for byte and every GDS cell for cell (Release 2.0,
  sign-off and checks)
- the top's hold target in both revisions: 4,168 hold cells of every step against at most 4,066, 102
  over (Hold census, run 4, `signoff/pending`)
- the equivalence of commit e02b3fb with its parent in scan mode and from the start states above
- the design review's rows D1 and D2, which wait for the driver team's decision

## Building and testing

`make test` is the test command: it runs what CI runs (the sign-off command's lock, design, testbench,
coverage and mutant checks at both levels of both revisions, the four-state reset simulation, the slice
through global placement with its floorplan and scan check, equivalence of the placed slice with its
RTL, the early constraint checks of both levels and the top's placement with its floorplan check,
and beside these the four-slot levels' function checks, reset simulations and early runs on their
synthesized netlists). `make slice` and `make top` take each level of the base to GDS and its views,
`make slice-eco` and `make top-eco` build the decal revision from them, and `make SLOTS=4` with the
same targets builds the four-slot derivative. `make signoff` rebuilds all levels of both sizes from a
clean checkout, side by side, runs the sign-off command on each and then the project's own checks.
`make port-insertion` measures the clock insertion at the top's port registers on sign-off's parasitics
for the integration notes. `make model` runs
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
