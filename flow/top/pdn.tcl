source flow/top/common.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $strap($layer) width spacing pitch offset first
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with $first
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(M7)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8)

# slices bring their supply up on M6 straps
define_pdn_grid -name slices -macro -cells {oitc_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch(M6)

# srams bring theirs on M4
define_pdn_grid -name srams -macro -cells [lsearch -all -inline -exact -not $sram_masters $fifo_master] \
  -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# the fifos with straps of their own up to M7
define_pdn_grid -name fifos -macro -cells $fifo_master -voltage_domains CORE
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
foreach layer {M6 M7} {
  lassign $fifo_strap($layer) width spacing pitch offset
  add_pdn_stripe -grid fifos -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch $cut_pitch(M6)
add_pdn_connect -grid fifos -layers {M7 M8} -cut_pitch $cut_pitch(M7)

pdngen
save_stage
