source flow/top/corners.tcl
source flow/top/clock_tree.tcl
source flow/top/clock_report.tcl
set ::clock_tree_built 1
open_corner_stage
set block [ord::get_db_block]

# The slice branches were evened out on routed estimates, which put their long upper-layer wires some
# tens of picoseconds away from extraction: each early branch gets delay cells at its slice pin, as
# many as its lag on extracted wires asks for, and only its own pin net is routed again.
set slice_pins [lmap index {0 1 2 3} {format u_slice%d/clk $index}]
set step $::env(TOP_CTS_DELAY_STEP)
set handle [open $::env(TOP_REPORT) w]
set ::eco_report $handle
for {set round 0} {$round < $::env(TOP_ECO_ROUNDS)} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
  set arrivals [lmap pin $slice_pins {clock_arrival $pin}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $handle "round $round slice pins [lmap arrival $arrivals {format %.1f $arrival}]"
  set touched {}
  global_route -start_incremental
  clock_hold_cells [clock_own_cells] 0
  foreach pin $slice_pins arrival $arrivals {
    set count [expr {int(round(($latest - $arrival) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set iterm [$block findITerm $pin]
      set cell [clock_delay_before $iterm $::env(TOP_CTS_DELAY_BUFFER) "clk_[file dirname $pin]_delay_eco_${round}_$index"]
      lappend touched [[$cell findITerm A] getNet] [clock_output_net $cell]
    }
  }
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  clock_hold_cells [clock_own_cells] 1
  clock_upper_layers [clock_own_cells] $::env(TOP_CTS_TRUNK_LAYERS)
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 0
}

# Delay cells come in steps of some 30 ps at the slice pins: the cell that drives each pin then
# takes, of the branch sizes, the one that brings the pin nearest the mean of the four.
global_route -start_incremental
clock_hold_cells [clock_own_cells] 0
extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
set target [clock_mean [lmap pin $slice_pins {clock_arrival $pin}]]
set touched {}
foreach pin $slice_pins {
  set cell [clock_net_driver [[$block findITerm $pin] getNet]]
  set best [[$cell getMaster] getName]
  set best_gap [expr {abs([clock_arrival $pin] - $target)}]
  foreach size $::env(TOP_CTS_BRANCH_SIZES) {
    $cell swapMaster [[ord::get_db] findMaster $size]
    extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
    set gap [expr {abs([clock_arrival $pin] - $target)}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  lappend touched [[$cell findITerm A] getNet] [clock_output_net $cell]
}
detailed_placement
clock_hold_cells [clock_own_cells] 1
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 0
extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
puts $handle "sized slice pins [lmap pin $slice_pins {format %.1f [clock_arrival $pin]}]"

# the port registers held to TOP_CTS_PORT_SKEW on extracted wires, after the slice branches
if {[info exists ::env(TOP_CTS_PORT_SKEW)]} {
  for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
    global_route -start_incremental
    clock_hold_cells [clock_own_cells] 0
    set cells [clock_port_floor $::env(TOP_CTS_PORT_SKEW) $::env(TOP_CTS_DELAY_BUFFER) $step eco_$round]
    puts $handle "port skew round $round delay cells [llength $cells]"
    if {[llength $cells] == 0} {
      global_route -end_incremental
      break
    }
    detailed_placement
    clock_hold_cells [clock_own_cells] 1
    clock_upper_layers [clock_own_cells] $::env(TOP_CTS_TRUNK_LAYERS)
    foreach net [lsort -unique [concat {*}[lmap cell $cells {list [[$cell findITerm A] getNet] [clock_output_net $cell]}]]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 0
  }
}

# Paths from clk's ports into the top's own registers read within 2.5 ps of sign-off's extraction at FF
# on release 1.1's top, where the l2_clk ports read 21 to 26 ps and the slices' scan inputs 14 to 16
# ps below it (Four-slot top routing, run 1): with TOP_ECO_PORT_REGISTER_HOLD_MARGIN those paths keep
# that margin, and the others the port margin.
proc port_hold_need {path margin} {
  if {[info exists ::env(TOP_ECO_PORT_REGISTER_HOLD_MARGIN)] && [get_name [get_property $path endpoint_clock]] eq "clk"
      && ![string match u_slice* [get_full_name [get_property $path endpoint]]]} {
    return $::env(TOP_ECO_PORT_REGISTER_HOLD_MARGIN)
  }
  return $margin
}

# Port paths keep a hold margin of their own at the fast corner. Each port's delay counts from the
# register nearest the mean clock arrival, and sign-off's extraction put that register 18 ps earlier
# and the slice clock pins 14 ps later than this flow's, so the slices' scan inputs missed hold by
# 7 ps there while the flow read +27 ps. Hold cells go in front of each such endpoint.
extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
set margin $::env(TOP_ECO_PORT_HOLD_MARGIN)
if {[info exists ::env(TOP_ECO_PORT_REGISTER_HOLD_MARGIN)]} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner fast \
    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  set paths [lmap path $paths {expr {[get_property $path slack] < [port_hold_need $path $margin] ? $path : [continue]}}]
} else {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner fast \
    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
}
set touched {}
set added 0
global_route -start_incremental
clock_hold_cells [clock_own_cells] 0
foreach path $paths {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slack [get_property $path slack]
  set count [expr {int(ceil(([port_hold_need $path $margin] - $slack) / $::env(TOP_ECO_PORT_HOLD_STEP)))}]
  for {set index 0} {$index < $count} {incr index} {
    set name "port_hold_[string map {\\ {} [ _ ] _ . _ / _} $pin]_$index"
    set cell [clock_delay_before $iterm $::env(TOP_ECO_PORT_HOLD_CELL) $name]
    lappend touched [[$cell findITerm A] getNet] [clock_output_net $cell]
    incr added
  }
}
puts $handle "port hold cells [llength $paths] endpoints below ${margin} ps, $added cells"

if {$added > 0} {
  detailed_placement
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clock_hold_cells [clock_own_cells] 1
global_route -end_incremental
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 0

# Drivers whose loads see a slew within a margin of its limit on extracted wires take a size of
# at least twice their drive (four at the least): repair after the tree saw these nets on
# placement's estimate alone. The fractional sizes stay out, as in every other step.
# The step runs again after the last hold cells, which may drive a long wire to a slice pin.
proc eco_slew_step {step} {
  extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
  set_max_transition [expr {$::env(TOP_ECO_SLEW_LIMIT) * (1 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  set report [with_output_to_variable text {report_check_types -max_slew -violators}]
  set touched {}
  set resized {}
  global_route -start_incremental
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver eq "" || [lsearch -exact $resized $driver] >= 0 || [$driver isDoNotTouch]} {
      continue
    }
    set name [[$driver getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x[0-9a-z]+(_ASAP7_75t_[RLS]+)$} $name -> function vt]} {
      continue
    }
    if {![regexp {x(\d+)} $name -> current]} {
      set current 1
    }
    set drives {}
    foreach master [get_lib_cells */${function}x*$vt] {
      if {[regexp "^${function}x(\\d+)\[a-z\]*$vt\$" [get_name $master] -> drive]} {
        lappend drives [list $drive [get_name $master]]
      }
    }
    set drives [lsort -integer -index 0 $drives]
    set largest [lindex $drives end 1]
    foreach item $drives {
      if {[lindex $item 0] >= max(2 * $current, 4)} {
        set largest [lindex $item 1]
        break
      }
    }
    # A hold cell has no larger size, so a buffer beside it takes over the long wire.
    if {$largest eq "" || $largest eq $name} {
      set net [$iterm getNet]
      set cell [insert_buffer -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
        -location [clock_pin_center [lindex [lmap other [$driver getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]] \
        -buffer_name eco_slew_[$driver getName] -net_name eco_slew_[$driver getName]_net]
      set cell [[ord::get_db_block] findInst [get_full_name $cell]]
      lappend resized $driver
      lappend touched $net [clock_output_net $cell]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $largest]
    lappend resized $driver
    foreach other [$driver getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$other getNet]
      }
    }
  }
  puts $::eco_report "slew drivers resized [llength $resized] ($step)"
  if {[llength $resized] > 0} {
    detailed_placement
    foreach net [lsort -unique $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 0
}
eco_slew_step "after the port hold cells"

extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
# The slices' inputs keep a margin too, once the slew step has sized their drivers. Their views ask
# for the hold that the slice's least input delay leaves, and sign-off read one crossbar path into a
# slice at -1.7 ps where this flow read +6.7 ps, after the slew step had sized its register up.
# Each input also changes no earlier than the slice's least input delay after the slice's mean
# register clock at FF: its clock pin's arrival and the mean latency that the slice's views stage
# reads inside it. Flat timing of release 1.1 found u_slice1's inputs 5.8 ps after that clock
# against the 20 ps that the slice was repaired for, with hold in the views still met.
set slice_margin $::env(TOP_ECO_SLICE_HOLD_MARGIN)
set slice_least [expr {$::env(TOP_ECO_SLICE_LEAST_INPUT) + $::env(TOP_ECO_SLICE_LEAST_MARGIN)}]
set clock_file [open $::env(TOP_SLICE_CLOCK_FAST)]
set clock_text [read $clock_file]
close $clock_file
if {![regexp {register_clock_mean_ps ([0-9.]+)} $clock_text -> fast_insertion]} {
  error "eco: no register_clock_mean_ps in $::env(TOP_SLICE_CLOCK_FAST)"
}
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == oitc_slice" u_slice*] -filter "direction == input"]
set slice_inputs [lmap pin $slice_inputs {expr {[regexp {/(clk|scan_\w+)(\[|$)} [get_full_name $pin]] ? [continue] : $pin}}]
# Every other end keeps a least margin of its own: the delay cells that hold repair took out again on
# global routes (hold_recovery.tcl) left their paths 15 ps there, which routing can take.
set end_margin $::env(TOP_ECO_HOLD_MARGIN)
set needs [dict create]
foreach path [find_timing_paths -to $slice_inputs -path_delay min -corner fast \
    -slack_max $slice_margin -group_path_count 1000 -endpoint_path_count 1] {
  dict set needs [sta::sta_to_db_pin [get_property $path endpoint]] [expr {$slice_margin - [get_property $path slack]}]
}
set budget_pins 0
foreach pin $slice_inputs {
  set name [get_full_name $pin]
  set reference [expr {[get_property [get_pins [file dirname $name]/clk] arrival_min_rise] + $fast_insertion}]
  set arrival [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  set short [expr {$slice_least - ($arrival - $reference)}]
  set iterm [$block findITerm $name]
  if {$short > 0} {
    incr budget_pins
    if {![dict exists $needs $iterm] || [dict get $needs $iterm] < $short} {
      dict set needs $iterm $short
    }
  }
}
set slice_count [dict size $needs]
set end_count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $end_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "NULL" || $iterm eq "" || [dict exists $needs $iterm]} {
    continue
  }
  dict set needs $iterm [expr {$end_margin - [get_property $path slack]}]
  incr end_count
}
set slice_added 0
set end_added 0
set touched {}
global_route -start_incremental
clock_hold_cells [clock_own_cells] 0
dict for {iterm need} $needs {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set prefix [expr {[string match u_slice* $pin] ? "slice_hold" : "end_hold"}]
  set count [expr {int(ceil($need / $::env(TOP_ECO_PORT_HOLD_STEP)))}]
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_[string map {\\ {} [ _ ] _ . _ / _} $pin]_$index"
    set cell [clock_delay_before $iterm $::env(TOP_ECO_PORT_HOLD_CELL) $name]
    lappend touched [[$cell findITerm A] getNet] [clock_output_net $cell]
    if {$prefix eq "slice_hold"} {
      incr slice_added
    } else {
      incr end_added
    }
  }
}
puts $handle "slice input hold cells $slice_count inputs below ${slice_margin} ps or the least input delay\
  (of these $budget_pins by the delay), $slice_added cells"
puts $handle "slice registers' mean latency at FF [format %.1f $fast_insertion] ps, their clock at\
  [lmap pin $slice_pins {format %.1f [expr {[get_property [get_pins $pin] arrival_min_rise] + $fast_insertion}]}] ps"
puts $handle "end hold cells $end_count ends below ${end_margin} ps, $end_added cells"
set slice_added [expr {$slice_added + $end_added}]
if {$slice_added > 0} {
  detailed_placement
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clock_hold_cells [clock_own_cells] 1
global_route -end_incremental
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 0

eco_slew_step "after the slice input and end hold cells"

set folder [file dirname $::env(TOP_STAGE_OUT)]
file delete -force [file join $folder eco_drc.rpt]
detailed_route -check_only -output_drc [file join $folder eco_drc.rpt]
puts $handle "router_violations [report_violations [file join $folder eco_drc.rpt]]"
close $handle
save_stage
