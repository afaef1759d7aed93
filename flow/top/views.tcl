source flow/top/corners.tcl
set ::clock_tree_built 1
open_corner_stage
set folder $::env(TOP_VIEWS_DIR)

write_verilog -remove_cells [get_lib_cells $::env(TOP_PHYSICAL_CELLS)] [file join $folder oitc_top.v]
write_abstract_lef -bloat_occupied_layers [file join $folder oitc_top.lef]
write_sdc [file join $folder oitc_top.sdc]

extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef [file join $folder oitc_top.spef]
