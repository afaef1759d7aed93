# the feed points are generated from the top's grid by flow/top/power_sources.py (make power-sources-top)
include = ["signoff/oitc_top.limits.toml", "signoff/oitc_top.power.toml"]
design = "signoff/designs/oitc_top.json"
# The constraint audit of a top ran out of sign-off's time-out (60 minutes) while both sizes' tops
# were signed off side by side, and with twice the time-outs took 91 and 106 of 120 minutes (Make
# sign-off, run 4): three times the time-outs.
patience = 3

[files]
synth = "build/oitc_top/synth/synth.v"
def = "build/oitc_top/final/final.def"
gds = "build/oitc_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oitc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oitc_top/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# the hardened slice, four copies
[[macro]]
name = "oitc_slice"
lef = "build/oitc_top/abstract/oitc_slice.lef"
gds = "build/oitc_slice/final/final.gds"
lib = { slow = "build/oitc_slice/views/oitc_slice.ss.lib", typical = "build/oitc_slice/views/oitc_slice.tt.lib", fast = "build/oitc_slice/views/oitc_slice.ff.lib" }
report = "build/signoff/oitc_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# clock-domain crossings: each is a two-stage synchronizer behind a register
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.handshake_request*"]
to = ["u_reset.u_request_sync.stage1*"]
reason = "L2 reset request into clk, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.handshake_ack*"]
to = ["u_reset.u_ack_sync.stage1*"]
reason = "acknowledge of the L2 reset back into l2_clk, held while the request stands"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_write.write_gray*"]
to = ["g_channel[*].u_read.u_write_sync.u_sync.stage1*"]
reason = "published write pointer of each drain channel, Gray coded, one step per clk edge, into l2_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_read.read_gray*"]
to = ["g_channel[*].u_write.u_read_sync.u_sync.stage1*"]
reason = "read pointer of each drain channel, Gray coded, one step per l2_clk edge, back into clk"

# the committed feed points must be the ones the grid gives
[[rebuilt]]
committed = "signoff/oitc_top.power.toml"
built = "build/oitc_top/floorplan/power_sources.toml"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from clk registers to l2_clk registers"

[[allow]]
what = "unread_input"
names = ["frag*_data[260]", "frag*_data[268]", "frag*_data[269]"]
reason = "tile y[0] and x[1:0] are fixed by the interleave of tiles over the GPU's eight units, so the unit ignores them"

# the pin order handed to the neighbours must be the one the floorplan gives
[[rebuilt]]
committed = "doc/pins/north.csv"
built = "build/oitc_top/floorplan/pin_order_north.csv"

[[rebuilt]]
committed = "doc/pins/south.csv"
built = "build/oitc_top/floorplan/pin_order_south.csv"
