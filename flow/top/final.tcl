source flow/top/corners.tcl
set ::clock_tree_built 1
open_corner_stage

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# the database and DEF for sign-off are written before extraction, which drops the router's patches
save_stage
