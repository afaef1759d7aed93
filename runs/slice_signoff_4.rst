Slice sign-off, run 4
=====================

``signoff run signoff/oitc_slice.toml -j 4 --release`` on the slice that ``make slice`` rebuilt from an
empty build folder at commit e584862. The rebuild gave the layout of Slice routing, run 3 again: the
synthesis counts, the flow's timing (setup +28.3 ps at SS, hold +5.8 ps at FF) and every figure of the
sign-off run below are those of Slice sign-off, run 3, so the slice flow repeats at four threads.

The release bars hold the run to nothing open and to the recorded figures. The run ended SIGNOFF PASS
in 15 minutes, 29 checks passed, and the record check found every figure within 2% of
``runs/signoff.csv``. Its check lines are in ``runs/signoff/oitc_slice.txt``::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frags_per_cycle=16 bench_cycles=3689 synth_cells=27707 die_area_um2=16702 core_area_um2=14306 cell_area_um2=5349.1 wire_length_um=3.1017e+05 power_mw=87.868 period_ns=1.111 setup_slack_ns=0.037343 hold_slack_ns=0.009828 timed_endpoints=30292 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS oitc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ==================
figure                                      run 4
==========================================  ==================
setup at SS, worst                          +37.3 ps
hold at FF, worst                           +9.8 ps
port skew ``clk`` at SS (limit 55.6 ps)     44.0 ps
static drop VDD, VSS (limit 1.5% each)      0.52%, 0.50%
power at TT, workload run                   87.87 mW
die (goal 16,250 to 16,900 um2)             16,702 um2
==========================================  ==================

Setup and hold rest on the register files' typical-only views, derated by 10% on each side, and the
power and drop on their typical Liberty power, so they are estimates in that respect. The DRC deck ran
on 36 of the slice's 168 windows, and the other 132 were not checked.
