source [file join [file dirname [info script]] common.tcl]

load_libraries
read_db $::env(SLICE_STAGE_IN)

# taps carry no logic and have no timing view, so equivalence could not read them
write_verilog -remove_cells $::env(SLICE_TAP_CELL) $::env(SLICE_NETLIST_OUT)
