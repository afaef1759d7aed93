Slice sign-off, run 2
=====================

``signoff run signoff/oitc_slice.toml -j 4 --record`` at commit 6a3b7ed, on the slice of Slice
routing, run 3. The slice's layout stages had run again from a make call after a change to
``flow/slice.mk`` and gave the same DEF byte for byte, but a GDS with a new write date, which no run
had judged yet (Top sign-off, run 3). The slice's RTL is unchanged, and the top's RTL, which the
slice's testbench runs around it, had changed in ``rtl/oitc_fifo_read.sv`` (Top routing, run 5).

The run ended SIGNOFF PASS in 15 minutes, 27 checks passed, with the figures of run 1: setup +37.3 ps
at SS, hold +9.8 ps at FF, 87.87 mW, static drop 0.52% (VDD) and 0.50% (VSS), mutants 96.7% (control
90%). Its check lines are in ``runs/signoff/oitc_slice.txt``.
