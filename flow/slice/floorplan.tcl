source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(SLICE_NETLIST)
link_design $::env(SLICE_TOP)
read_sdc_strict $::env(SLICE_SDC)

source $::env(SLICE_PLAN_TCL)
source $::env(SLICE_TRACKS_TCL)

foreach inst [get_cells -filter "ref_name == $::env(SLICE_MACRO)"] {
  [[ord::get_db_block] findInst [get_full_name $inst]] setPlacementStatus LOCKED
}

source $::env(SLICE_PINS_TCL)
set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)

save_stage $::env(SLICE_STAGE_OUT)
