source flow/top/common.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl
source flow/scan/blocks.tcl
source flow/top/scan_options.tcl
open_stage
source $::env(TOP_RC_TCL)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal [join $signal_layers -]

# The swap makes new instances, and exceptions on the old pins are dropped: read the SDC again.
scan_swap $::env(TOP_SCAN_FROM) $::env(TOP_SCAN_TO) scan_en SE
read_sdc $::env(TOP_SDC)

# The chains are stitched after the only global placement, because their long hops to the west
# edge and the slices' pins would draw registers away from their logic.
set band_blockages {}
foreach box $band_boxes {
  lappend band_blockages [create_blockage -region $box -max_density $band_density]
}
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# chains
set block [ord::get_db_block]
set slices [lmap index {0 1 2 3} {$block findInst u_slice$index}]
set slice_lengths [scan_block_lengths $::env(TOP_SLICE_CHAINS)]
set options [scan_options]
set early [scan_register_items [all_registers -clock clk -edge_triggered -cells] SI]
set late [scan_register_items [all_registers -clock l2_clk -edge_triggered -cells] SI]
scan_stitch_blocks $::env(TOP_SCAN_CHAINS) $slices $slice_lengths $early $late $options $::env(TOP_SCAN_REPORT)
scan_unbuffer_port scan_en $::env(TOP_BUFFER_CELLS)
scan_enable_tree scan_en $::env(TOP_SCAN_TREE_BUFFER) $::env(TOP_SCAN_TREE_FANOUT)

# again, for the exceptions on the lockup latches that exist only now
read_sdc $::env(TOP_SDC)

# A buffer on every port that switches, the scan ports included now that they are stitched. Repair
# takes out buffers that it finds of no use, so these are held.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {clk l2_clk scan_en} [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp $::env(TOP_BUFFER_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
global_connect

# legal places
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

scan_trace_top
report_checks -path_delay max -group_path_count 5
report_design_area
save_stage
