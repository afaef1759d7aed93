source flow/top/common.tcl
open_stage
source $::env(TOP_RC_TCL)

# The kit gives M8 and M9 no resistance, which stops the analysis; these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "oitc_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $estimate_slice_w
  } elseif {$master in $sram_masters} {
    set_pdnsim_inst_power -inst [$inst getName] -power $estimate_sram_w
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(TOP_VSRC_DIR)/$net.vsrc \
    -voltage_file $::env(TOP_VSRC_DIR)/[string tolower $net]_voltage.csv
}
