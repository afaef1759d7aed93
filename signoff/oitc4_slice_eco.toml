include = "signoff/oitc4_slice_eco.limits.toml"
design = "signoff/designs/oitc4_slice_eco.json"

[files]
synth = "build/oitc4_slice_eco/synth/synth.v"
def = "build/oitc4_slice_eco/final/final.def"
gds = "build/oitc4_slice_eco/final/final.gds"

# the four-slot slice's port budgets in ps (specification, Timing budgets): the top's share, the least
# input delay and the least output delay
[[mode]]
name = "func"
sdc = ["constraints/oitc_slice/func.sdc"]
vars = { SLICE_PORT_BUDGETS = "671 20 -16" }

[[mode]]
name = "shift"
sdc = ["constraints/oitc_slice/shift.sdc"]
vars = { SLICE_PORT_BUDGETS = "671 20 -16" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the top's memories, for the top-level testbench that tests the slice where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# the slice alone, with beats that the top never sends
[[extra_bench]]
top = "oitc_slice_tb"
files = ["tb/oitc_slice_tb.sv"]
defines = ["OITC_NODE_SLOTS=4"]
plusargs = ["+test=serial", "+test=overlap"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# slice boundary: the top's register, flight and buffers take 671 ps of every port path, and its
# earliest arrivals set the least delays (specification, Least delays at the slice ports); in shift
# the scan outputs keep their least delay of 0, the hop to the next chain's register
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.671]
output_ns = [-0.016, 0.671]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.671]
output_ns = [0.0, 0.671]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the decal revision is an ECO on the routed base slice
[frozen]
start = "build/oitc4_slice/final/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["mode[1]*"]
reason = "mode[1] is the decal flop that the revision adds, on the direction flop's clock leaf"

# at most 150 gates and one flop
[[goal]]
figure = "cells_added"
max = 151

[[goal]]
figure = "registers"
min = 7932
max = 7932

# at most 2% of the slice's instances moved
[[goal]]
figure = "moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
