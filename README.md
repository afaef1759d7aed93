# OIT fragment-list compressor

This repository holds the order-independent-transparency fragment-list compressor of a GPU render
output partition, in ASAP7 at 900 MHz. Shaded 2x2 quads arrive on four valid/ready links, each covered
pixel's 64-bit node is inserted into a sorted per-pixel list (three node slots), a full list evicts its
farthest node into a blended tail node, and each closed tile drains to the L2 fabric as packed blocks
through two two-clock FIFOs. The unit is one top partition, `oitc_top`, with four placed copies of the
hardened slice `oitc_slice`. The specification is [doc/specification.rst](doc/specification.rst), the
ports are in [doc/interface.rst](doc/interface.rst).

![Placed slice](doc/images/slice.png)

The picture is the slice after routing (`make slice`), its sixteen register files in a grid of four
columns by four lanes.

## Targets and results

Figures come from commit 58376ba and the runs named beside them; `runs/` has each record. The
targets are those of the requirements (section 3) as the locked limits state them.

| target | measured | run |
|---|---|---|
| core clock 900 MHz (1111 ps), SS with 5% OCV, 33 ps setup uncertainty | slice: setup +37.3 ps at SS, hold +9.8 ps at FF; top: setup and hold slack pass in both modes at SS, TT and FF | slice sign-off 1 (SIGNOFF PASS); top sign-off 1 (`slack` 36 of 36) |
| L2 clock 1.1 GHz (909 ps), asynchronous | passes with the top's slack above; four synchronized crossings, `crossings` 6 of 6 | top sign-off 1 |
| fragment input delay 450 ps, drain output delay 410 ps | constraints held to the limits, `sdc` passes | top early run in CI |
| SLVT at most 32% of cells | 0% at both levels (cell count of the routed databases) | slice route 3, top route 1 |
| slice utilisation 52% | 52.7% placed (floorplan check); 64.2% after the clock tree and 4,954 hold buffers | slice placement 1, slice sign-off 1 |
| channels between partitions at most 12 um | 8.1 um | top placement 1 (floorplan check) |
| static drop 3% a rail, shared 1.5% slice and 1.5% top | slice 0.52%; top 4.77% (VDD) and 5.39% (VSS) at `u_slice3`, **missed** | slice sign-off 1, top sign-off 1 |
| scan chains within 5% | slice 861 and 862; top chains 4,281 and 4,282 | slice route 3, top route 1 |
| 16 fragments a cycle sustained | 16.000 (`FIGURE frags_per_cycle`) | testbench run `workload` |
| slice about 28,000 cells, 3 to 4 node slots | 27,707 cells at 3 node slots (31,559 at 4) | slice synthesis |
| top about 14,000 cells of its own | 19,524 (planned size corrected in the specification) | top synthesis |

## Status

The slice is signed off: `signoff run signoff/oitc_slice.toml` ended SIGNOFF PASS (28 checks, run
record `runs/slice_signoff_1.rst`). The top is **not signed off**. Its first whole run
(`runs/top_signoff_1.rst`, stopped before a verdict) fails the static drop (above), LVS (the slice
cell in the top's stream does not match the slice's own layout) and equivalence (the slices' scan
inputs are rewired by the stitching); its structure failure was mended by listing the lockup
latches and the ignored interleave bits. Each miss stands in `signoff/pending`, and the checks
that did not report (mutants, DRC, clocks, sdc, constrained, exceptions) are still to be run.

Closed:

- specification, interface, integration notes, design review and the loop's structure (`doc/`)
- protocol models of tile residency and of the lane pipeline, with the known-bad variants failing
  (`make model`)
- reference model, generated cases and the top-level testbench: nine runs, mutants within both bars
  at both levels; survivors 20, 94, 102 and 112 cannot be seen at the top's ports (`tb/README.rst`)
- RTL of both levels at full size, three node slots a list
- synthesis, equivalence of the synthesized and of the placed slice, constraints by mode
- slice floorplan, pins, grid, scan (8 chains), clock tree, routing, GDS, abstract and Liberty
  views, scan shift simulation of the routed netlist
- top floorplan, pins, grid, scan through the slices, clock trunks, routing and GDS
- CI: `make test` from a clean clone in about 10 minutes (`runs/ci_timing.rst`)

Open:

- top sign-off: static drop of the top grid, LVS against the routed slice, and a rerun of
  structure and equivalence with the current configuration
- flat timing across the hierarchy, the SLVT, drop-sum and balance checks as scripts of the
  project's own, a short four-state simulation of the control outputs after reset
- coverage in CI and RTL freeze, the pin order for both neighbours
- the decal ECO revision (`oitc_slice_eco`, `oitc_top_eco`) of the requirements, section 8

## Building and testing

`make test` is the test command: it runs what CI runs (the sign-off command's lock, design, testbench
and mutant checks at both levels, the slice through global placement with its floorplan and scan check,
equivalence of the placed slice with its RTL, the early constraint checks of both levels and the top's
placement with its floorplan check). `make slice` and `make top` take each level to GDS and its views,
`make model` runs the protocol models (outside CI, needs the `rumur` package).

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off), the open layout tools (OpenROAD, KLayout, Verilator) and the synthesis,
placement and routing, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
whose commands stand only in `tools/`. Build output goes to `build/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | simulation models of the register files and the SRAM |
| `tb/`, `tests/cases/`, `model/` | top-level testbench, its generated cases, the reference model and case generator |
| `formal/` | protocol models of tile residency and of the lane pipeline |
| `constraints/` | timing constraints by level and mode |
| `flow/`, `tools/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | floorplan and scan checks of the placed levels |
| `signoff/` | sign-off configurations, the locked limits and open items |
| `doc/`, `runs/` | specification, interface, integration notes, design review, run records |
