Boundary budget, run 1
======================

The slice's constraints give the top 650 ps of every slice port path and the slice the rest, 428 ps
(OIT fragment-list compressor: specification, section Timing budgets). This run measures what release
1.1's routed top really spends of its 650 ps, fits the delay of a buffered flight against its length,
and derives the top's share for the four-slot derivative, whose longest beat flight grows from about
260 um to about 280 um.

``make boundary-budget`` ran two place-and-route sessions at SS on the build of release 1.1:

* The slice's session reads ``build/oitc_slice/final/final.odb`` with sign-off's SS parasitics of the
  slice (``build/signoff/oitc_slice/parasitics/SS.spef``) and the slice's functional constraints, with
  the port delays referred to the register that sign-off picked (``g_lane[3].u_lane.stage_addr[13]``).
  It writes the worst setup slack through every port and the register clock latency inside the slice.
* The top's session opens ``build/oitc_top/final/final.odb`` through the flow's own corner loading
  (``open_corner_stage``), so the four slices are timed by ``oitc_slice.ss.lib`` and the top's cells by
  the kit's SS views. It reads sign-off's SS parasitics of the top
  (``build/signoff/oitc_top/parasitics/SS.spef``). Every driver of a net at a slice pin was annotated.

Scan ports and ``clk`` are left out of the top's measurement, as in flat timing. The rest are 281
inputs and 70 outputs a slice, 1,404 pins in all, each with its worst setup path at SS. The table of
every pin is ``build/budget/oitc_top/top/paths.tsv``.

Measure
-------

Both sides are counted from the slice's reference register, as the slice's sign-off counts its port
delays: the late arrival of the clock at ``u_sliceN/clk`` in the top, plus 236.6 ps from the slice's
clock pin to the reference register (late edge, the port's driving cell taken off). The registers'
mean inside the slice is 237.4 ps late and 199.8 ps early, over 6,911 registers.

* Input spend is the arrival at the slice pin less the reference. The arrival is made of the clock
  latency to the launching register, its clock to output, and the flight (wire and buffers).
* Output spend is the time the top needs after the pin. It is the period less the setup uncertainty
  and plus the reference, less the required time at the pin, so it holds the flight, the capturing
  register's setup and its clock against the reference.
* The flight length is the Manhattan distance from the centre of the launching register to the pin, or
  from the pin to the centre of the capturing register.

The same spend was also read off the slacks: 650 ps plus the slice's own slack through the port, less
the top's slack at the pin on the slice's view. This counts the clock variation on the top's branch to
each slice, which the measure above leaves out. The two agree within -36 and +68 ps at the inputs
(mean +15.6 ps) and within -72 and +19 ps at the outputs (mean -45.4 ps). The table gives both.

Results
-------

Worst spend at each slice (sign-off parasitics, SS):

======== ====== ================ ====== ======= ======== ====== ======= ====== ========
slice    side   pin              flight launch  clock to flight arrival spend  by slack
                                 (um)   (ps)    output   (ps)   (ps)    (ps)   (ps)
======== ====== ================ ====== ======= ======== ====== ======= ====== ========
u_slice0 input  ``in_data[2]``   326.2  613.2   127.9    524.0  1265.1  565.8  573.6
u_slice1 input  ``in_data[3]``   172.9  614.8   86.2     415.0  1116.0  419.4  430.1
u_slice2 input  ``in_data[266]`` 156.2  611.5   159.4    321.1  1092.0  388.3  397.0
u_slice3 input  ``in_data[263]`` 317.9  619.3   131.2    498.3  1248.8  546.4  549.4
u_slice0 output ``drain_valid``  223.8  --      --       360.5  881.7   684.5  643.3
u_slice1 output ``drain_valid``  100.7  --      --       329.4  872.0   650.0  601.7
u_slice2 output ``drain_valid``  28.5   --      --       241.4  876.5   572.2  521.3
u_slice3 output ``drain_valid``  109.8  --      --       317.4  907.0   648.4  629.3
======== ====== ================ ====== ======= ======== ====== ======= ====== ========

The slices' references lie at 696.7 to 703.7 ps. The inputs are launched by the crossbar's registers
(``u_crossbar.in_data[*]``), which the top's tree clocks 66 to 103 ps ahead of the slice's reference
(85.2 ps on average). Every worst input path is buffers and inverters alone. The longest flights are
332.1 um (``u_slice0/in_data[1]``, spend 444.4 ps) and 326.4 um (``u_slice3/in_data[262]``, 405.0 ps).

Every worst output is ``drain_valid`` into a receiver entry's clock gate
(``g_receiver[N].u_receiver.g_entry[*].u_entry.u_gate.u_icg/ENA``), through one gate. That clock gate is
clocked from the gate head, about 270 ps before the slice's reference, and its setup is 80 ps. The
worst outputs of buffers alone are ``drain_data[0]`` of ``u_slice0`` (311.0 um, 512.4 ps) and
``free_slot[0]`` of ``u_slice3`` (304.8 um, 472.8 ps).

Lines from ``build/budget/oitc_top/top/budget.txt``::

    fit input paths 1114 ps_per_um 0.865 flight_at_0 126.2 fixed 26.5 worst_above_fit 180.8
    fit output paths 268 ps_per_um 1.006 flight_at_0 7.6 fixed 187.0 worst_above_fit 59.0
    margin -34.5 buffered_only 84.2
    proposed_top 671
    proposed_slice 407
    slice_worst scan_out[3] 115.2 at 650, 94.2 at 671
    slice_side MET

Fit
---

The flight delay is fitted by least squares against the flight length over the paths of buffers and
inverters alone (1,114 of the 1,124 inputs and 268 of the 280 outputs). The fixed part is the mean of
the rest of the spend on the same paths.

========================================= ============ ============
figure                                    inputs       outputs
========================================= ============ ============
flight delay, ps per um                   0.865        1.006
flight delay at zero length               126.2 ps     7.6 ps
fixed part                                26.5 ps      187.0 ps
worst path above the fitted flight        180.8 ps     59.0 ps
fitted spend at 260 um                    377.5 ps     456.1 ps
fitted spend at 280 um                    394.8 ps     476.2 ps
========================================= ============ ============

The fixed part of an input is the launching register's clock against the reference (-85.2 ps on
average) and its clock to output (111.6 ps on average). That of an output is the capturing register's
setup and its clock against the reference. The inputs scatter widely about the fit (standard deviation
54.5 ps), because chains of the same length differ in the number and size of their buffers. The flight
of ``u_slice0/in_data[2]`` alone takes 1.61 ps per um. The worst paths therefore lie well above the
fitted line, and the budget is derived from the slope and the worst path rather than from the line
alone.

Derivation
----------

The worst path that release 1.1 measured is ``u_slice0/drain_valid`` at 684.5 ps, 34.5 ps over the
650 ps that the top owns. Over the paths of buffers alone the worst is ``u_slice0/in_data[2]`` at
565.8 ps, 84.2 ps inside. The derivative keeps the same margin over its worst path, which lengthens
with the flight at the steeper of the two slopes:

=================================== =========================================
figure                              value
=================================== =========================================
longer flight                       280 um less 260 um, 20 um
top side                            650 + 1.006 x 20 = 670.1, so 671 ps
slice side                          1111 - 671 - 33 = 407 ps
worst input path at +20 um          565.8 + 0.865 x 20 = 583.1 ps (87.9 ps inside 671)
worst output of buffers at +20 um   512.4 + 1.006 x 20 = 532.5 ps
``drain_valid`` at +20 um           684.5 + 1.006 x 20 = 704.6 ps (33.6 ps over 671)
=================================== =========================================

Each further um of flight adds 1.0 ps to the top's side.

Slice side
----------

Every port path of release 1.1's slice loses the 21 ps that the top gains. The worst, from the
slice's session on sign-off's parasitics:

==================== ====== ============== ============= ==================
port                 side   slack at 650   sign-off      slack at 671
==================== ====== ============== ============= ==================
``scan_out[3]``      output +115.2 ps      +141.1 ps     +94.2 ps
``in_valid``         input  +118.4 ps      +118.3 ps     +97.4 ps
``drain_data[11]``   output +148.9 ps      +175.0 ps     +127.9 ps
``scan_out[2]``      output +163.5 ps      +189.5 ps     +142.5 ps
==================== ====== ============== ============= ==================

Release 1.1's slice would meet a slice side of 407 ps at every port, with 94.2 ps left on the worst. The
outputs read about 26 ps short of sign-off: this session takes the reference register's early edge
for an output delay, where sign-off takes its late edge. The smaller figures are the ones used. The
four-slot slice has longer paths inside and was not measured.

Parasitics
----------

The same sessions on the flow's own extraction of the top (``build/oitc_top/views/oitc_top.spef``):

=============================== ============== ==============
figure                          sign-off SPEF  flow SPEF
=============================== ============== ==============
ps per um, inputs / outputs     0.865 / 1.006  0.914 / 1.054
worst input spend               565.8 ps       605.3 ps
worst output spend              684.5 ps       681.1 ps
margin over buffered paths      84.2 ps        44.7 ps
proposed top side               671 ps         672 ps
=============================== ============== ==============

The figures above are sign-off's. The proposal moves by 1 ps between the two.

Checks seen failing
-------------------

``make boundary-budget-bad`` passes only when each of four sessions fails with its own message. All
four failed as required:

* the slice's view missing: ``boundary budget: no view build/budget/oitc_top/bad/missing.ss.lib``
* the slice's parasitics read as the top's: ``1404 drivers of slice pin nets have no parasitics``
* a copy of the top with the four slices taken out: ``no instance of oitc_slice in oitc_top``
* a flight 140 um longer (260 to 400 um): ``the slice's scan_out[3] misses the proposed slice side by
  25.8 ps``

Open points
-----------

- ``drain_valid`` of every slice is over or at the top's 650 ps on release 1.1 itself (684.5 ps at
  ``u_slice0``, 650.0 ps at ``u_slice1``), because it is captured by a clock gate that is clocked ahead.
  The path passes only on the slice's own slack through that port (+204.3 ps here), and flat timing
  gives it +216.8 ps. Read off the slacks, the spend is 643.3 ps. The proposed 671 ps does not cover it
  either (704.6 ps at the longer flight).
- The measured flights are longer than the 260 um of the specification: 318 to 332 um from the
  crossbar's registers in the centre channel to the far pins of ``u_slice0`` and ``u_slice3``, of which
  about 310 um run across. The derivation takes the growth of 20 um as given. If the centre channel
  moves out by the two wider slices between it and the far edge (2 x 11.8 um), the flight grows by
  23.6 um and the top needs 674 ps; if the channel's registers also stay where the taller slices' pins
  move up by 10.8 um, it grows by 34.4 um and the top needs 685 ps.
- The slice's port slacks were taken in the functional mode only. In the shift mode (10 ns period)
  sign-off gives the worst port path +7,180 ps.
- Setup only; hold at FF and the least port delays were not measured. The derivative's top does not
  exist yet, so ``make SLOTS=4 boundary-budget`` was expanded (``make -n``) but not run.
