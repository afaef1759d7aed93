source [file join [file dirname [info script]] .. slice corners.tcl]

set report $::env(LOOP_REPORT)
set summary $::env(LOOP_SUMMARY)

# A placed slice is timed as the placement report times it, with placement parasitics and ideal
# clocks, or with the built tree once it stands. The signed-off slice is timed from its extraction with the built tree at SS, and at FF for hold.
if {[info exists ::env(LOOP_SPEF_FOLDER)]} {
  set ::clock_tree_built 1
  load_stage_at $::env(LOOP_STAGE_IN) {ss ff}
  foreach corner {ss ff} {
    read_spef -corner $corner [file join $::env(LOOP_SPEF_FOLDER) $::env(SLICE_TOP).$corner.spef]
  }
  set checks {{max ss} {min ff}}
} else {
  if {[info exists ::env(LOOP_CLOCK_TREE)]} {
    set ::clock_tree_built 1
  }
  load_stage $::env(LOOP_STAGE_IN)
  estimate_parasitics -placement
  set checks {{max {}}}
}

# loop registers by lane
set loop_registers {
  result_list insertion result_count insertion evicted insertion evicted_valid insertion
  tail_result merge tail_result_valid merge
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.([a-z_]+)(\[|\$)} $name -> lane register]} {
    continue
  }
  if {![dict exists $loop_registers $register]} {
    continue
  }
  lappend cells($register,$lane) $cell
  lappend cells($register,all) $cell
  lappend cells([dict get $loop_registers $register],all) $cell
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend ends($register,$lane) $pin
      lappend ends($register,all) $pin
      lappend ends([dict get $loop_registers $register],all) $pin
    }
  }
}
foreach register [dict keys $loop_registers] {
  set lanes [lsort -unique [lmap key [array names ends $register,*] {lindex [split $key ,] 1}]]
  if {$lanes ne {0 1 2 3 all}} {
    error "$register found in lanes '$lanes', expected 0 to 3"
  }
}

set handle [open $summary w]
close $handle

proc worst_path {label check from to} {
  lassign $check delay corner
  set options [list -path_delay $delay -to $to -group_path_count 1 -endpoint_path_count 1]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  if {$from ne ""} {
    lappend options -from $from
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    error "no $delay path $label"
  }
  set path [lindex $paths 0]
  set line [format "%s %s: slack %.1f ps from %s to %s" $label [string trim "$delay $corner"] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach file [list $::summary $::report] {
    set handle [open $file a]
    puts $handle $line
    close $handle
  }
  report_checks {*}$options -digits 1 -fields {fanout slew cap} >> $::report
}

set handle [open $report w]
close $handle

# every path into each register, then the loop alone: from its registers back into them
foreach check $checks {
  foreach key [lsort [array names ends]] {
    worst_path "into $key" $check "" $ends($key)
  }
  foreach loop {insertion merge} {
    worst_path "loop $loop,all" $check $cells($loop,all) $ends($loop,all)
  }
}
