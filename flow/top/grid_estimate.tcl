source flow/top/common.tcl
open_stage

# Sheet and via resistances from the kit's per-micron figures at each layer's minimum width. The kit
# gives M8 and M9 none, which stops the analysis, so they take M7's sheet resistance.
set tech [ord::get_db_tech]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $::env(TOP_RC_TCL)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$per_um * 1000.0 * [$layer getWidth] / $units}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name per_cut]} {
    [$tech findLayer $name] setResistance [expr {$per_cut * 1000.0}]
  }
}
close $handle
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# a slice of another size brings its own power
if {[info exists ::env(TOP_SLICE_POWER_W)]} {
  set estimate_slice_w $::env(TOP_SLICE_POWER_W)
}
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
