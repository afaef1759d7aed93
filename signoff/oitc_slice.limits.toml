# OIT fragment-list compressor, slice partition: limits from the requirements
kind = "block"
kit = "asap7"
# ceiling: twice the slice estimate of 28,000 cells
cells = 56000

[limits]
# the 3% static drop is shared out: 1.5% inside a slice, 1.5% in the top grid
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at RTL freeze, from the slice utilization of 52%: the placed slice's cells, taps and
# register files (about 8,640 um2) over 0.52, with its core ring, is about 16,900 um2; the floor
# holds the utilization under 54%
[[goal]]
figure = "die_area_um2"
min = 16250.0
max = 16900.0
