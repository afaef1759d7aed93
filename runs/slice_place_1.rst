Slice placement, run 1
======================

The first placement of the slice netlist from synthesis (RTL with three node
slots, commit fd1c2ff): 27,279 cells, 6,895 registers and 16
``fakeregfile_64x64``. It was run with ``make place-slice`` at commit 7ade9da
and reached detailed placement, the report and the floorplan check.

Results
-------

============================== ======================================================
item                           result
============================== ======================================================
die, core                      138.78 x 119.88 um, 137.70 x 118.80 um (440 rows)
strips                         37.9 um (slots 0, 1), 37.9 um (slot 2), 28.4 um (tails)
utilisation                    53% (report), 0.527 (floorplan check)
taps                           663 taps and 2,640 row-end caps
scan                           6,895 registers swapped, 8 chains of 861 and 862
scan enable                    302 buffers in two levels, at most 24 loads a net
placement repair               +152.9 um2 of cells (+3.3%)
setup at SS, ideal clock       WNS 0, TNS 0, worst endpoint +29.9 ps
global route                   no gcell over capacity
static drop (estimate)         VDD 1.41%, VSS 1.48% of 0.63 V
run time                       about 25 s from netlist to picture
============================== ======================================================

From ``build/oitc_slice/place/report.txt``::

    Design area 8618 um^2 53% utilization.
    wns max 0.0
    tns max 0.0
    g_lane[2].u_lane.tail_result[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1045.48 1015.63   29.85 (MET)
    scan chains traced from scan_in to scan_out: 861 862 862 862 862 862 862 862 registers
    static drop VDD: 1.41 % of 0.63 V (estimate)
    static drop VSS: 1.48 % of 0.63 V (estimate)
    global route: 0 gcells over capacity

The worst paths end in the tail merge result registers (``tail_result``).

What was learned
----------------

Wires between the strips can cross a register-file column only on M6, since
the macros block M1 to M4 and M5 runs vertically. With four node slots (an
earlier netlist of 30,953 cells and 20 register files) and the four lane rows
stacked without gaps, global routing overflowed on 5,522 gcell edges, all of
them horizontal over the two middle columns: 1,573 nets crossed that pair,
against about 1,500 free M6 tracks over 112 um. Sharing the spare height out as
channels between the lanes and going to 480 rows removed the overflow. With
three node slots the middle pair is a single column and 440 rows route, so the
slice keeps the planned height and is narrower than planned (137.7 um against
146 um).

The static drop estimate was 2.81% with M5 straps every 5.4 um, the stock
pitch, against the slice's 1.5% share. M5 straps every 2.7 um bring it to
1.41%.

=============================================== ============== ============== ========
floorplan                                       core (um)      overflow edges VDD drop
=============================================== ============== ============== ========
4 slots, 440 rows, lanes abutting               164.1 x 118.8  5,522          not run
4 slots, 440 rows, lanes abutting, M6 at 10.8   164.1 x 118.8  85             not run
4 slots, 480 rows, channels                     150.7 x 129.6  0              not run
3 slots, 440 rows, channels, M5 at 5.4          137.7 x 118.8  0              2.81%
3 slots, 440 rows, channels, M5 at 2.7          137.7 x 118.8  0              1.41%
=============================================== ============== ============== ========

The four-slot rows come from a netlist of the RTL before commit fd1c2ff. Strap
pitches are in um.

At 440 rows the channels and the bands above and below the register files are
1.35 um high; the tap step leaves no rows across the columns there, so they
carry wires only. The placer keeps the logic of slot 0 and of the tails about
8 um away from their pins, since the strips have room to spare.

Not checked
-----------

- Timing is with an ideal clock and placement parasitics. Hold, the clock
  tree, routing and extraction were not run.
- The drop is an estimate with the analysis's default activity and without
  the register files' 2 mW each; sign-off will judge it with the workload.
- The early sign-off run on ``global.def`` passed the tap rule, constraints
  and exceptions; its ``sdc`` check failed because the sign-off configuration
  gives no port budgets, drivers or loads yet.
- Global routing was run without the router's detailed pass, so the zero
  overflow is an estimate.
