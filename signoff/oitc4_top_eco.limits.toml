# OIT fragment-list compressor, top partition with four-node-slot slices, decal revision: limits from the requirements
kind = "block"
kit = "asap7"
# ceiling: twice the top's own estimate of 14,000 cells
cells = 28000

[limits]
# the 3% static drop is shared out: 1.5% in the top grid, 1.5% inside a slice
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# L2 fabric clock 1.1 GHz
[[timing.clock]]
name = "l2_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.033]

# scan shift 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# fragment links from the shader export, and their ready
[[timing.port]]
name = "frag*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# drain channels to the L2 fabric, on l2_clk
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, core reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained workload of the top testbench: one fragment a lane a cycle
[[goal]]
figure = "bench_frags_per_cycle"
min = 16.0

# outline: four slices of the widest die that the slice's goal admits at 480 rows (154.6 um), two
# channels at the 12 um bar, the 80 um centre column, edge margins, and 176 um of height with the
# north and south bands, about 726 x 176 um
[[goal]]
figure = "die_area_um2"
max = 128000.0
