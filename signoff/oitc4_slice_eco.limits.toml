# OIT fragment-list compressor, slice partition at four node slots, decal revision: limits from the requirements
kind = "block"
kit = "asap7"
# ceiling: twice the slice estimate of 28,000 cells, made at four node slots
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

# outline: the frozen RTL at four node slots; a placed area of about 10,320 um2 (cells, taps and
# register files) over 0.52, with its core ring, is about 20,150 um2 at 480 rows; the bounds hold
# 52% to 54% placed utilisation for a placed area of 9,930 to 10,740 um2
[[goal]]
figure = "die_area_um2"
min = 19400.0
max = 20200.0
