Decal revision: slice sign-off, runs 1 and 2
============================================

``signoff run signoff/oitc_slice_eco.toml -j 4 --record`` on the slice of Decal revision: slice ECO, run
2 (commit c066ce0, built from the base slice that ``make slice`` rebuilt from an empty build folder).
The configuration freezes the base slice's ports, clock tree, pins, pin order and outline, lets only
``mode[1]`` change the clock tree, and holds the ECO's goals: at most 150 gates and one flop added,
exactly 6,896 registers, at most 2% of the instances moved, and the outline of the base.

The run ended SIGNOFF PASS in 16 minutes, 29 checks passed, and wrote the revision's first figures
to ``runs/signoff.csv``. From its log::

    PASS  frozen       6 of 6 items passed, 119 s
    PASS  goals        6 of 6 items passed, 0 s
      die_area_um2  16702 (at least 16250, at most 16900)
      cells_added   42 (at most 151)
      registers     6896 (at least 6896, at most 6896)
      moved_pct     0 (at most 2)
    setup/func/SS : 0.026732 ns (at least 0), g_lane[2].u_lane.node4[42]$_DFF_P_/QN to g_lane[2].u_lane.evicted[36]$_DFF_P_/D
    SIGNOFF PASS oitc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================  ====================  ====================
figure                                    base (slice release)  decal revision
========================================  ====================  ====================
setup at SS, worst                        +37.3 ps              +26.7 ps
hold at FF, worst                         +9.8 ps               +9.8 ps
port skew ``clk`` at SS (limit 55.6 ps)   44.0 ps               43.9 ps
static drop VDD, VSS                      0.52%, 0.50%          0.52%, 0.50%
power at TT, workload run                 87.87 mW              87.87 mW
cells (synthesis count)                   27,707                27,718
registers                                 6,895                 6,896
die                                       16,702 um2            16,702 um2
mutants caught, all and control           29 of 30, 18 of 20    29 of 30, 18 of 20
========================================  ====================  ====================

The worst setup path of the revision is the insertion loop of lane 2, through the slot 2 compare and
the patch's XOR into ``evicted[36]``. It meets timing with no timing exception, since the slice's
constraints hold no false or multicycle path. The testbench passed every run on the patched RTL, on the synthesized netlist and on the
final netlist (``gatesim``, 20 items), ``config_decal`` and ``decal`` included. DRC and LVS ran on the
revision's GDS.

Run 2, the release run (``signoff run signoff/oitc_slice_eco.toml -j 4 --release --out
build/signoff/release/oitc_slice_eco``), followed on the same files. It held the run to nothing open
and to the figures that run 1 recorded, and ended SIGNOFF PASS in 17 minutes with 30 checks passed,
the record check among them::

    SIGNOFF PASS oitc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The check lines of run 2 are in ``runs/signoff/oitc_slice_eco.txt``.

Estimates and what was not checked
----------------------------------

Setup and hold rest on the register files' typical-only views, derated by 10% on each side, and the
power and drop on their typical Liberty power, so these figures are estimates in that respect. The DRC
deck ran on 36 of the slice's 168 windows. The comparison with the RTL left 160 of 23,062 compare
points to 20,000 random cycles, as for the base.
