Runs
====

One row for each layout run that decided something. Setup and hold are the worst slack at SS and
FF, from sign-off where a sign-off run was made, otherwise from the layout flow's own timing (marked
*flow*). Overflow is the global route's, DRC the router's violations after detailed routing. Area is
cells and macros. Each run has its record in this folder.

================== ================= ================ ===== ============= ======== ===== ==========
run                stage reached     WNS              TNS   hold          overflow DRC   area (um2)
================== ================= ================ ===== ============= ======== ===== ==========
slice placement 1  placement         0 (flow, ideal)  0     not timed     0        --    8,618
slice route 1      GDS, views        +31.3 ps         0     +8.8 ps       0        0     9,258
slice route 2      GDS, views        +37.7 ps         0     +9.8 ps       0        0     9,244
slice route 3      GDS, views        +37.3 ps         0     +9.8 ps       0        0     9,191
slice sign-off 1   sign-off (PASS)   +37.3 ps         0     +9.8 ps       0        0     9,191
top placement 1    placement         +122 ps (flow)   0     not timed     0        --    3,382 (cells)
top route 1        GDS, views        +14 ps (flow)    0     +12 ps (flow) 0        0     4,751 (cells)
top sign-off 1     sign-off, partial slack passes     0     passes        0        0     4,780 (cells)
top route 3        GDS, views        +18 ps (flow)    0     +10 ps (flow) 0        0     4,704 (cells)
top route 4        GDS (not kept)    -25 ps (flow)    -25   +10 ps (flow) 0        0     --
top sign-off 2     sign-off (FAIL)   +27.9 ps         0     +1.5 ps       0        0     4,704 (cells)
top sign-off 3     sign-off (FAIL)   +27.9 ps         0     +1.5 ps       0        0     4,704 (cells)
slice sign-off 2   sign-off (PASS)   +37.3 ps         0     +9.8 ps       0        0     9,191
top route 5        GDS, views        +15 ps (flow)    0     +8 ps (flow)  0        0     4,994 (cells)
top sign-off 4     sign-off (PASS)   +40.3 ps         0     +8.1 ps       0        0     4,994 (cells)
slice sign-off 3   sign-off (PASS)   +37.3 ps         0     +9.8 ps       0        0     9,191
top route 6        GDS (not kept)    -50 ps (flow)    --    +9 ps (flow)  0        0     --
top route 7        GDS (not kept)    +5 ps (flow)     0     +9 ps (flow)  0        0     --
top route 8        GDS, views        +16 ps (flow)    0     +10 ps (flow) 0        0     4,875 (cells)
slice sign-off 4   release (PASS)    +37.3 ps         0     +9.8 ps       0        0     9,191
top sign-off 5     release (FAIL)    +36.3 ps         0     +9.0 ps       0        0     4,875 (cells)
top sign-off 6     sign-off (PASS)   +36.3 ps         0     +9.0 ps       0        0     4,875 (cells)
top sign-off 7     release (PASS)    +36.3 ps         0     +9.0 ps       0        0     4,875 (cells)
decal slice ECO 1  GDS, views        -271.6 ps (flow) --    +5.7 (flow)   --       0     172 cells added
decal slice ECO 2  GDS, views        +7.5 ps (flow)   0     +5.7 (flow)   --       0     42 cells added
decal slice s/o 1  sign-off (PASS)   +26.7 ps         0     +9.8 ps       0        0     9,196
decal slice s/o 2  release (PASS)    +26.7 ps         0     +9.8 ps       0        0     9,196
decal top s/o 1    sign-off (OPEN)   +36.3 ps         0     +9.0 ps       0        0     4,875 (cells)
decal top s/o 2    release (FAIL)    +36.3 ps         0     +9.0 ps       0        0     4,875 (cells)
decal top s/o 3    release (PASS)    +36.3 ps         0     +9.0 ps       0        0     4,875 (cells)
slice sign-off 5   sign-off (PASS)   +37.3 ps         0     +9.8 ps       0        0     9,191
decal slice s/o 3  sign-off (PASS)   +26.7 ps         0     +9.8 ps       0        0     9,196
slice sign-off 6   release (PASS)    +37.3 ps         0     +9.8 ps       0        0     9,191
decal slice s/o 4  release (PASS)    +26.7 ps         0     +9.8 ps       0        0     9,196
slice hold 1 (15)  GDS, views        +38.6 ps         0     +7.4 ps       0        0     8,780
top hold 1 (C)     GDS, views        +14 ps (flow)    0     +7 ps (flow)  0        0     4,895 (cells)
slice sign-off 7   sign-off (FAIL)   +38.6 ps         0     +7.4 ps       0        0     8,780
slice sign-off 8   sign-off (PASS)   +38.6 ps         0     +7.4 ps       0        0     8,780
decal slice s/o 5  sign-off (PASS)   +38.6 ps         0     +7.4 ps       0        0     8,786
slice sign-off 9   release (PASS)    +38.6 ps         0     +7.4 ps       0        0     8,780
decal slice s/o 6  release (PASS)    +38.6 ps         0     +7.4 ps       0        0     8,786
top sign-off 8     sign-off (FAIL)   --               --    -1.7 ps       0        0     4,895 (cells)
top sign-off 9     sign-off (FAIL)   --               --    -1.0 ps       0        0     4,896 (cells)
top sign-off 10    sign-off (PASS)   +28.2 ps         0     +10.4 ps      0        0     4,896 (cells)
decal top s/o 6    sign-off (PASS)   +28.2 ps         0     +10.4 ps      0        0     4,896 (cells)
top hold 2 (J)     GDS, views        +38 ps (flow)    0     +8 ps (flow)  0        0     4,785 (cells)
top sign-off 11    sign-off (FAIL)   --               --    --            0        0     --
decal top s/o 7    stopped           --               --    --            0        0     --
top sign-off 12    stopped           --               --    --            0        0     --
decal top s/o 8    stopped           --               --    --            0        0     --
top sign-off 13    sign-off (PASS)   +52.7 ps         0     +7.3 ps       0        0     4,785 (cells)
decal top s/o 9    sign-off (PASS)   +52.7 ps         0     +7.3 ps       0        0     4,785 (cells)
top sign-off 14    release (PASS)    +52.7 ps         0     +7.3 ps       0        0     4,785 (cells)
decal top s/o 10   release (PASS)    +52.7 ps         0     +7.3 ps       0        0     4,785 (cells)
hold census 4      targets (FAIL)    --               --    --            --       --    4,785 (cells)
slice4 route 1     GDS, views        +44.4 ps (flow)  0     +6.9 (flow)   0        0     10,520
slice4 route 2     GDS, views        +27.0 ps (flow)  0     +8.4 (flow)   0        0     10,511
slice4 s/o 1       sign-off (FAIL)   --               --    --            0        0     10,511
slice4 route 3     global route      +30.3 ps (flow)  0     +12.9 (flow)  1        --    --
slice4 route 4     GDS, views        +40.1 ps (flow)  0     +13.1 (flow)  0        0     10,532
slice4 s/o 2       stopped (FAIL)    --               --    -19.7 ps      0        0     10,532
slice4 route 5     GDS, views        +40.1 ps (flow)  0     +13.1 (flow)  0        0     10,532
slice4 s/o 3       sign-off (FAIL)   +48.9 ps         0     +10.7 ps      0        0     10,532
slice4 s/o 4       sign-off (PASS)   +48.9 ps         0     +10.7 ps      0        0     10,532
slice4 s/o 5       release (PASS)    +48.9 ps         0     +10.7 ps      0        0     10,532
decal slice4 ECO 1 GDS, views        +18.0 ps (flow)  0     +13.1 (flow)  --       0     55 cells added
decal slice4 s/o 1 sign-off (PASS)   +48.7 ps         0     +10.9 ps      0        0     10,539
decal slice4 s/o 2 release (PASS)    +48.7 ps         0     +10.9 ps      0        0     10,539
top4 route 1 (J)   GDS, views        +44 ps (flow)    0     +5 ps (flow)  0        0     4,636 (cells)
slice4 s/o 6       sign-off (PASS)   +48.9 ps         0     +10.7 ps      0        0     10,532
decal slice4 s/o 3 sign-off (PASS)   +48.7 ps         0     +10.9 ps      0        0     10,539
top4 s/o 1         sign-off (PASS)   +53.8 ps         0     +5.0 ps       0        0     4,636 (cells)
decal top4 s/o 1   sign-off (PASS)   +53.8 ps         0     +5.0 ps       0        0     4,636 (cells)
top4 s/o 2         release (PASS)    +53.8 ps         0     +5.0 ps       0        0     4,636 (cells)
decal top4 s/o 2   release (PASS)    +53.8 ps         0     +5.0 ps       0        0     4,636 (cells)
make s/o 4 top     sign-off (FAIL)   +52.7 ps         0     +7.3 ps       0        0     4,785 (cells)
make s/o 4 top4    sign-off (FAIL)   +53.8 ps         0     +5.0 ps       0        0     4,636 (cells)
top sign-off 15    sign-off (PASS)   +52.7 ps         0     +7.3 ps       0        0     4,785 (cells)
top4 s/o 3         sign-off (PASS)   +53.8 ps         0     +5.0 ps       0        0     4,636 (cells)
================== ================= ================ ===== ============= ======== ===== ==========

Own checks of the same layouts: ``flat_timing_1.rst`` and ``flat_timing_2.rst`` (flat timing across
the hierarchy, all four slices, both modes, SS and FF; run 2 on sign-off's parasitics, both revisions),
``congestion_1.rst`` (routing use of the slice's strips and columns and of the top's bands) and
``exceptions_1.rst`` (the hold paths that the top's false paths remove). ``loop_1.rst`` measures the
loop restructurings on placed copies of the slice, and ``revision_1.rst`` proves commit e02b3fb against
its parent. ``make_signoff_1.rst`` and ``make_signoff_2.rst`` record ``make signoff`` from a clean clone of release 1.0,
``make_signoff_3.rst`` of release 1.1, all four levels, ``make_signoff_4.rst`` the first with both sizes
(its slices and tops, and Top sign-off 15 and Four-slot top sign-off 3 in its build), and
``drc_draws_1.rst`` further DRC draws of the base slice and top. ``port_insertion_1.rst`` measures the
clock insertion at both tops' port registers for the integration notes.

Records: ``slice_place_1.rst``, ``slice_route_1.rst``, ``slice_route_2.rst`` (runs 2 and 3),
``slice_signoff_1.rst`` to ``slice_signoff_4.rst``, ``slice_signoff_5.rst`` (runs 5 and 6 and the
decal slice's runs 3 and 4), ``top_place_1.rst``, ``top_route_1.rst`` to
``top_route_5.rst``, ``top_route_6.rst`` (runs 6 and 7), ``top_route_8.rst``, ``top_signoff_1.rst`` to
``top_signoff_4.rst``, ``top_signoff_5.rst`` (runs 5 to 7), ``eco_function.rst``,
``eco_equivalence.rst``, ``slice_eco_1.rst``, ``slice_eco_2.rst``, ``slice_eco_signoff_1.rst`` (runs 1
and 2), ``top_eco_signoff_1.rst`` (runs 1 to 3), ``flat_timing_1.rst``, ``flat_timing_2.rst``, ``exceptions_1.rst``,
``loop_1.rst``, ``revision_1.rst`` (runs 1 and 2), ``make_signoff_1.rst``, ``make_signoff_2.rst``, ``drc_draws_1.rst``, ``congestion_1.rst``, ``ci_timing.rst``, and for release 1.1 ``hold_census_1.rst`` (census run 1,
release 1.0; runs 2 and 3 are in ``census/release_1.1``), ``slice_hold_1.rst``, ``top_hold_1.rst``,
``top_hold_2.rst``, ``make_signoff_3.rst`` and ``release_1_1.rst`` (Slice sign-off 7 to 9, Decal slice sign-off 5 and 6, Top
sign-off 8 to 14, Decal top sign-off 4 to 10, Flat timing, runs 3 to 5). ``census/`` holds the census reports of both releases. The four-slot derivative's records are
``cases_four_slots_1.rst``, ``boundary_budget_1.rst``, ``slice4_route_1.rst`` (slice4 route 1 to 5 and
sign-off 1 to 3), ``slice_eco_four_slots_1.rst``, ``top4_route_1.rst``, ``flat_timing_four_slots_1.rst``,
``hold_census_4.rst``, ``define_equality_1.rst`` (Size define, run 1) and ``release_2_0.rst`` (slice4 s/o
6, decal slice4 s/o 3, top4 and decal top4 s/o 1 and 2, and the own checks); ``signoff/record_2.0`` holds
the check lines of its recorded runs. ``signoff.csv`` holds the figures of the last
recorded sign-off run of each level, and ``signoff/`` the check lines of the last sign-off run of each
level, the tops' from Top sign-off 15 and Four-slot top sign-off 3. The slices' last runs, in Make
sign-off, run 4, wrote their lines into one log between each other's, and are not copied there.
``marker_wait_1.rst`` (Marker on a full FIFO, run 1) records the testbench run ``marker_wait`` and
the fault of the flush unit that it catches.
