source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SLICE_STAGE_IN)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps; the M6 straps are the supply pins that the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $::env(SLICE_M5_STRAPS) offset width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(SLICE_M6_STRAPS) offset width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply rails on M4, joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(SLICE_STAGE_OUT)
