# OIT fragment-list compressor

This repository holds the order-independent-transparency fragment-list compressor of a GPU render
output partition, in ASAP7 at 900 MHz. Shaded 2x2 quads arrive on four valid/ready links, each covered
pixel's 64-bit node is inserted into a sorted per-pixel list (three node slots), a full list evicts its
farthest node into a blended tail node, and each closed tile drains to the L2 fabric as packed blocks
through two two-clock FIFOs. The unit is one top partition, `oitc_top`, with four placed copies of the
hardened slice `oitc_slice`. The specification is [doc/specification.rst](doc/specification.rst), the
ports are in [doc/interface.rst](doc/interface.rst), and the hand-off is described in
[doc/integration.rst](doc/integration.rst).

![Routed top](doc/images/top.png)

The picture is the routed top (`make picture-top`) without its supply mesh: the four slices, the
centre column with the intake, crossbar, residency and drain logic and its three SRAMs, and the beat
and drain buses in the north and south bands. The routed slice is in
[doc/images/slice.png](doc/images/slice.png).

## Targets and results

Figures come from the layouts and sign-off runs of commit b2d58e8 and the runs named beside them; `runs/` has each record. The
targets are those of the requirements (section 3) as the locked limits state them.

| target | measured | run |
|---|---|---|
| core clock 900 MHz (1111 ps), SS with 5% OCV, 33 ps setup uncertainty | slice: setup +37.3 ps at SS, hold +9.8 ps at FF; top: setup +40.3 ps at SS, hold +8.1 ps at FF, in both modes | slice sign-off 2, top sign-off 4 |
| L2 clock 1.1 GHz (909 ps), asynchronous | passes with the top's slack; four synchronized crossings and the scan lockup crossing bounded | top sign-off 4 |
| flat timing across the hierarchy | setup +15.4 ps at SS, hold +8.1 ps at FF, both modes, all four slices; no crossing worse than either level | flat timing 1 |
| fragment input delay 450 ps, drain output delay 410 ps | held by the constraints, `sdc` and `clocks` pass; port skew 53.1 ps of 55.6 | top sign-off 4 |
| SLVT at most 32% of cells | 0% at both levels | own check (`make own-checks`) |
| slice utilisation 52% | 52.6% placed; 56.0% on the floorplan's core after the tree and 4,954 hold buffers | own check, slice route 3 |
| channels between partitions at most 12 um | 7.6 um | top floorplan check |
| static drop 3% a rail, shared 1.5% slice and 1.5% top | slice 0.52% and 0.50%, top 0.79% and 0.73%, added 1.31% (VDD) and 1.24% (VSS) | slice sign-off 2, top sign-off 4, own check |
| scan chains within 5% | slice 861 and 862; top 4,281 and 4,282 (0.02%) | own check |
| 16 fragments a cycle sustained | 16.000 (`FIGURE frags_per_cycle`) | testbench run `workload` |
| power | 375.2 mW at TT on the workload run (each slice 87.87 mW) | top sign-off 4 |
| slice about 28,000 cells, 3 to 4 node slots | 27,707 cells at 3 node slots (31,559 at 4) | slice synthesis |
| top about 14,000 cells of its own | 19,507 (planned size corrected in the specification) | top synthesis |

## Status

Both levels are signed off: `signoff run signoff/oitc_slice.toml` and `signoff run
signoff/oitc_top.toml` each ended SIGNOFF PASS (records `runs/slice_signoff_2.rst` and
`runs/top_signoff_4.rst`). The RTL is frozen at commit 6a3b7ed (specification, RTL freeze): an RTL
change now needs a reason from a report, a review or a failing test, named in its commit.

Closed:

- specification, interface, integration notes, design review and the loop's structure (`doc/`)
- protocol models of tile residency and of the lane pipeline, with the known-bad variants failing
  (`make model`)
- reference model, generated cases and the top-level testbench: nine runs, mutants within both bars
  at both levels; survivors 20, 94, 102 and 112 cannot be seen at the top's ports (`tb/README.rst`)
- RTL of both levels at full size, three node slots a list, frozen
- synthesis, equivalence of the synthesized and of the placed slice, constraints by mode
- both levels through floorplan, pins, grid, scan, clock trees, routing, routed ECO, GDS and the
  hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and the pin order for the
  shader export and the L2 fabric (`doc/pins/`)
- the project's own checks: SLVT share, slice utilisation, channels, the drop of both levels added,
  scan balance (`make own-checks`, each seen failing in `make own-checks-bad`), flat timing
  (`make flat-timing`, `make flat-timing-bad`), scan shift simulation of the routed slice and top,
  the four-state reset simulation of the control outputs, and the routing use of the congested
  regions (`make congestion`)
- CI: `make test` from a clean clone, coverage included (`runs/ci_timing.rst`)

Open:

- the decal ECO revision (`oitc_slice_eco`, `oitc_top_eco`) of the requirements, section 8
- the top's port skew on `clk` is 53.1 ps against 55.6 at SS, its thinnest margin; the layout flow
  lands far from small changes (the last RTL change moved the clock tree by 35 ps and brought 1,005
  hold cells on the link inputs), and it reads the lockup crossing as a false path where sign-off
  reads a bound (`runs/top_route_4.rst`, `runs/top_route_5.rst`)
- the SLVT check has only been seen counting SLVT cells on its bad inputs, as neither level uses any

## Building and testing

`make test` is the test command: it runs what CI runs (the sign-off command's lock, design, testbench,
coverage and mutant checks at both levels, the slice through global placement with its floorplan and
scan check, equivalence of the placed slice with its RTL, the early constraint checks of both levels
and the top's placement with its floorplan check). `make slice` and `make top` take each level to GDS
and its views, `make signoff` rebuilds both levels from a clean checkout, runs the sign-off command on
each and then the project's own checks, and `make model` runs the protocol models (outside CI, needs
the `rumur` package).

The project needs the installed sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off), the open layout tools (OpenROAD, KLayout, Verilator) and the synthesis,
placement and routing, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
whose commands stand only in `tools/`. Build output goes to `build/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | simulation models of the register files and the SRAM |
| `tb/`, `tests/cases/`, `model/` | top-level testbench, reset simulation, generated cases, the reference model and case generator |
| `formal/` | protocol models of tile residency and of the lane pipeline |
| `constraints/` | timing constraints by level and mode |
| `flow/`, `tools/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, view, flat timing and simulation scripts |
| `checks/`, `tests/checks/` | the project's own checks of the targets, and the bad inputs that each must fail on |
| `signoff/` | sign-off configurations, the locked limits and open items |
| `doc/`, `runs/` | specification, interface, integration notes, design review, pin order, run records |
