source [file join [file dirname [info script]] .. slice corners.tcl]

set ::clock_tree_built 1
set final $::env(ECO_TIMING_DB)
set folder [file dirname $final]
load_stage_at $final.odb {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $folder/$::env(SLICE_TOP).$corner.spef
}
set report $::env(ECO_TIMING_REPORT)
set slacks $::env(ECO_TIMING_SLACKS)
file delete $report $slacks

# the insertion loop ends in each lane's list, count and evicted registers
proc loop_ends {lane} {
  set pins {}
  foreach register {result_list result_count evicted} {
    set pattern "g_lane\\\[$lane\\\].u_lane.$register\\\[*"
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  if {$pins eq ""} {
    error "no loop registers found in lane $lane"
  }
  return $pins
}

set handle [open $slacks w]
for {set lane 0} {$lane < $::env(ECO_LANES)} {incr lane} {
  set ends [loop_ends $lane]
  foreach {kind corner} {max ss min ff} {
    set path [find_timing_paths -path_delay $kind -corner $corner -to $ends -group_path_count 1]
    if {$path eq ""} {
      error "no $kind path into the loop of lane $lane"
    }
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $handle [format "lane %d %s %s %d ends slack %.1f ps from %s to %s" $lane \
      [expr {$kind eq "max" ? "setup" : "hold"}] $corner [llength $ends] $slack $start $end]
    report_checks -path_delay $kind -corner $corner -to $ends -digits 1 >> $report
  }
}
close $handle

# shift mode: the new register's scan hop, at the fast corner
if {[info exists ::env(ECO_SCAN_REGISTER)] && $::env(ECO_SCAN_REGISTER) ne ""} {
  read_sdc_strict $::env(SLICE_SHIFT_SDC)
  set register [get_cells $::env(ECO_SCAN_REGISTER)]
  set path [find_timing_paths -path_delay min -corner ff -to [get_pins -of_objects $register -filter "lib_pin_name == SI"]]
  set handle [open $slacks a]
  puts $handle [format "shift hold ff slack %.1f ps into %s SI" [get_property $path slack] [get_full_name $register]]
  close $handle
  report_checks -path_delay min -corner ff -through [get_pins -of_objects $register -filter "lib_pin_name == SI"] \
    -digits 1 >> $report
  set path [find_timing_paths -path_delay min -corner ff -from $register]
  set handle [open $slacks a]
  puts $handle [format "shift hold ff slack %.1f ps out of %s" [get_property $path slack] [get_full_name $register]]
  close $handle
}
