# Hold paths into the pins that the false paths of a mode name, on the routed top at the fast corner,
# with the constraints as written or without their set_false_path lines. A path listed without them
# and missing with them is one that the false paths take out of timing.
source flow/top/corners.tcl
read_lefs
foreach lib [concat $::env(TOP_FAST_LIBS) $::env(TOP_SLICE_LIB_FAST)] {
  read_liberty $lib
}
read_db $::env(TOP_STAGE_IN)
set ::clock_tree_built 1

set handle [open $::env(EXCEPTION_SDC)]
set lines [split [read $handle] \n]
close $handle
set exceptions [lsearch -all -inline -regexp $lines {^\s*set_false_path\s}]
if {$::env(EXCEPTION_DROP)} {
  set sdc [file join $::env(EXCEPTION_OUT) without_false_paths.sdc]
  set handle [open $sdc w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_false_path\s}] \n]
  close $handle
} else {
  set sdc $::env(EXCEPTION_SDC)
}
read_sdc $sdc
read_spef $::env(EXCEPTION_SPEF)

# the false paths' end pins: the synchronizers' first stages, and the registers behind the lockups
set first_stages [get_pins -hierarchical {*u_write_sync*.stage1*/* *u_ack_sync*.stage1*/* *u_read_sync*.stage1*/* *u_request_sync*.stage1*/*} \
  -filter "direction == input"]
set lockups [get_cells -quiet scan_lockup_*]
set behind {}
foreach lockup $lockups {
  foreach pin [get_fanout -from [get_pins [get_full_name $lockup]/Q] -endpoints_only] {
    lappend behind $pin
  }
}
set ends [concat $first_stages $behind]

set report [open $::env(EXCEPTION_REPORT) w]
puts $report "sdc $sdc"
foreach line $exceptions {
  puts $report "exception [string trim $line]"
}
set paths [find_timing_paths -path_delay min -to $ends -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  puts $report [format "path %s %s %s %s %.1f" [get_full_name $start] $start_clock [get_full_name $end] $end_clock \
    [get_property $path slack]]
}
puts $report "ends [llength $ends] paths [llength $paths]"
puts $report "complete"
close $report
