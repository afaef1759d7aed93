source flow/top/corners.tcl
set ::clock_tree_built 1
set reports $::env(BUDGET_REPORTS)
file mkdir $reports
file delete -force [file join $reports paths.tsv] [file join $reports budget.txt]

# period, setup uncertainty and the top's share of each port path, as the slice's constraints give them
set handle [open $::env(SLICE_SDC)]
set text [read $handle]
close $handle
if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty]
    || ![regexp {set budgets \{([-0-9. ]+)\}} $text -> budgets]} {
  error "boundary budget: no period, setup uncertainty or port budgets in $::env(SLICE_SDC)"
}
if {[info exists ::env(SLICE_PORT_BUDGETS)]} {
  set budgets $::env(SLICE_PORT_BUDGETS)
}
set given [lindex $budgets 0]

open_corner_stage
read_spef $::env(BUDGET_TOP_SPEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the slice's side, from its own session on the slice's layout
set handle [open $::env(BUDGET_SLICE_PORTS)]
set text [read $handle]
close $handle
set slice_slack [dict create]
foreach line [split [string trim $text] \n] {
  if {[regexp {^port (\S+) (input|output) ([-0-9.]+)$} $line -> name - slack]} {
    dict set slice_slack $name $slack
  } elseif {![regexp {^reference (\S+) ([-0-9.]+) [-0-9.]+$} $line -> reference_pin inside_late]
      && ![regexp {^(driver|latency) } $line]} {
    error "boundary budget: unread line in $::env(BUDGET_SLICE_PORTS): $line"
  }
}
if {![info exists inside_late] || [dict size $slice_slack] == 0} {
  error "boundary budget: no reference or no ports in $::env(BUDGET_SLICE_PORTS)"
}

# instances of the slice's view
if {![regexp {^(.+)\.ss\.lib$} [file tail $::env(TOP_SLICE_LIB_SLOW)] -> slice_cell]} {
  error "boundary budget: $::env(TOP_SLICE_LIB_SLOW) is not a slice view at SS"
}
set slices [get_cells -quiet -filter "ref_name == $slice_cell" *]
if {[llength $slices] == 0} {
  error "boundary budget: no instance of $slice_cell in [$block getName]"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# location of a path point: a port's pin, or the instance of a cell pin
proc point_place {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [centre [[$block findBTerm $name] getBBox]]
  }
  return [centre [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]]
}

proc distance {from to} {
  expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::micron}
}

# cells along a path that are neither buffers nor inverters
proc logic_count {points} {
  set count 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {![regexp "$::env(TOP_BUFFER_CELLS)|$::env(TOP_INVERTER_CELLS)" $master]} {
      incr count
    }
  }
  return $count
}

# The same spend read off the slacks: the slice's own at the given budget, less the top's on the
# slice's view. It takes the clock variation of the top's branch to the slice, which the spend against
# the reference's late edge leaves out.
proc by_slack {inside outside} {
  expr {$inside eq "none" ? "none" : [format %.1f [expr {$::given + $inside - $outside}]]}
}

# every net at a slice pin must have read its wires, or its flight would be timed on a guess
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "boundary budget: the parasitics report has no driver count"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[string match " *" $line] && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
set bare 0
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [regexp {/(clk|scan_\w+)$|/scan_\w+\[} [get_full_name $pin]]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        incr bare
      }
    }
  }
}
if {$bare > 0} {
  error "boundary budget: $bare drivers of slice pin nets have no parasitics in $::env(BUDGET_TOP_SPEF)"
}

set table [open [file join $reports paths.tsv] w]
puts $table [join {slice direction pin far_end far_cell distance_um launch_ps clock_to_output_ps flight_ps
  arrival_ps reference_ps spend_ps logic_cells top_slack_ps slice_slack_ps spend_by_slack_ps} \t]
set rows {}
set missing {}
foreach slice $slices {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk]
  # the slice's reference register, as the slice's sign-off times its port delays
  set reference [expr {[get_property $clock_pin arrival_max_rise] + $inside_late}]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $slice] {
    if {[regexp {/(clk|scan_\w+)$|/scan_\w+\[} [get_full_name $pin]] || [get_property $pin liberty_port] eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }

  # into the slice: launching register or first cell, clock to output, flight
  set found [dict create]
  foreach path [find_timing_paths -to $inputs -path_delay max -corner slow \
      -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set points [get_property $path points]
    set end [get_property [lindex $points end] pin]
    set start [get_property [lindex $points 0] pin]
    set arrival [get_property [lindex $points end] arrival]
    set launched [get_property [lindex $points 0] arrival]
    if {[get_property $start is_port]} {
      set launch 0.0
      set far [get_property [lindex $points 1] pin]
      set cell [get_property [get_property $far instance] ref_name]
    } else {
      set launch [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_property $start instance]] {
        expr {[get_property $pin is_register_clock] ? [get_property $pin arrival_max_rise] : [continue]}}]]
      set far $start
      set cell [get_property [get_property $start instance] ref_name]
    }
    set pin_name [lindex [split [get_full_name $end] /] end]
    set length [distance [point_place $far] [centre [[$block findITerm [get_full_name $end]] getBBox]]]
    set slack_inside [expr {[dict exists $slice_slack $pin_name] ? [dict get $slice_slack $pin_name] : "none"}]
    set row [list $name input $pin_name [get_full_name $far] $cell $length $launch [expr {$launched - $launch}] \
      [expr {$arrival - $launched}] $arrival $reference [expr {$arrival - $reference}] [logic_count $points] \
      [get_property $path slack] $slack_inside]
    lappend row [by_slack $slack_inside [get_property $path slack]]
    lappend rows $row
    dict set found [get_full_name $end] 1
  }
  foreach pin $inputs {
    if {![dict exists $found [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }

  # out of the slice: flight to the capturing register, then its setup and its clock against the reference
  foreach pin $outputs {
    set path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    if {[llength $path] == 0} {
      lappend missing [get_full_name $pin]
      continue
    }
    set path [lindex $path 0]
    set points [get_property $path points]
    set index [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] [get_full_name $pin]]
    set departure [get_property [lindex $points $index] arrival]
    set end [get_property [lindex $points end] pin]
    set required [expr {$departure + [get_property $path slack]}]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set length [distance [centre [[$block findITerm [get_full_name $pin]] getBBox]] [point_place $end]]
    set cell [expr {[get_property $end is_port] ? "port" : [get_property [get_property $end instance] ref_name]}]
    set slack_inside [expr {[dict exists $slice_slack $pin_name] ? [dict get $slice_slack $pin_name] : "none"}]
    set row [list $name output $pin_name [get_full_name $end] $cell $length "" "" \
      [expr {[get_property [lindex $points end] arrival] - $departure}] $departure $reference \
      [expr {$period - $uncertainty + $reference - $required}] [logic_count [lrange $points $index end]] \
      [get_property $path slack] $slack_inside]
    lappend row [by_slack $slack_inside [get_property $path slack]]
    lappend rows $row
  }
}
foreach row $rows {
  puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
}
close $table
if {[llength $missing] > 0} {
  error "boundary budget: no setup path through [llength $missing] slice pins, first [lindex $missing 0]"
}
puts "boundary budget: [llength $rows] slice pins measured on [llength $slices] slices"

# Flight per um over the paths of buffers and inverters alone, by least squares, and the fixed part
# (clock latency against the slice's reference, clock to output, or setup and capture clock after the pin)
set handle [open [file join $reports budget.txt] w]
puts $handle "top [$block getName]"
puts $handle "parasitics $::env(BUDGET_TOP_SPEF)"
puts $handle "slice_view $::env(TOP_SLICE_LIB_SLOW)"
puts $handle [format "slice_reference %s %.1f" $reference_pin $inside_late]
puts $handle "given $given period $period uncertainty $uncertainty"
set steepest 0.0
foreach direction {input output} {
  set xs {}
  set ys {}
  set fixed {}
  foreach row $rows {
    lassign $row - way - - - length - - flight - - spend logic
    if {$way eq $direction && $logic == 0} {
      lappend xs $length
      lappend ys $flight
      lappend fixed [expr {$spend - $flight}]
    }
  }
  set count [llength $xs]
  if {$count < 10} {
    error "boundary budget: $count buffered $direction flights, too few to fit"
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set sxx 0.0
  set sxy 0.0
  foreach x $xs y $ys {
    set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
    set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
  }
  set slope [expr {$sxy / $sxx}]
  set intercept [expr {$mean_y - $slope * $mean_x}]
  set spread 0.0
  foreach x $xs y $ys {
    set spread [tcl::mathfunc::max $spread [expr {$y - $intercept - $slope * $x}]]
  }
  set fixed_mean [expr {[tcl::mathop::+ {*}$fixed] / $count}]
  puts $handle [format "fit %s paths %d ps_per_um %.3f flight_at_0 %.1f fixed %.1f worst_above_fit %.1f" \
    $direction $count $slope $intercept $fixed_mean $spread]
  foreach length $::env(BUDGET_FLIGHTS) {
    puts $handle [format "line %s %s um %.1f" $direction $length [expr {$fixed_mean + $intercept + $slope * $length}]]
  }
  set steepest [tcl::mathfunc::max $steepest $slope]
}

# worst spend at each slice, in each direction, over all paths
set worst_spend -1e9
foreach slice $slices {
  foreach direction {input output} {
    set worst {}
    foreach row $rows {
      if {[lindex $row 0] eq [get_full_name $slice] && [lindex $row 1] eq $direction
          && ($worst eq "" || [lindex $row 11] > [lindex $worst 11])} {
        set worst $row
      }
    }
    lassign $worst name - pin far - length - - flight arrival - spend logic - - by_slack
    puts $handle [format "worst %s %s %s %.1f um flight %.1f arrival %.1f spend %.1f by_slack %s logic %d far %s" \
      $name $direction $pin $length $flight $arrival $spend $by_slack $logic $far]
    set worst_spend [tcl::mathfunc::max $worst_spend $spend]
  }
}

set buffered_spend -1e9
foreach row $rows {
  if {[lindex $row 12] == 0} {
    set buffered_spend [tcl::mathfunc::max $buffered_spend [lindex $row 11]]
  }
}

# The margin that the given budget kept over its worst path is kept at the longer flight.
lassign $::env(BUDGET_FLIGHTS) shorter longer
set margin [expr {$given - $worst_spend}]
set proposed [expr {int(ceil($given + $steepest * ($longer - $shorter)))}]
set slice_side [expr {$period - $proposed - $uncertainty}]
puts $handle [format "margin %.1f buffered_only %.1f" $margin [expr {$given - $buffered_spend}]]
puts $handle "proposed_top $proposed"
puts $handle "proposed_slice $slice_side"

# the slice's own port paths at the proposed split: each keeps its slack less what the top gains
set least {}
foreach {name slack} $slice_slack {
  if {$least eq "" || $slack < [lindex $least 1]} {
    set least [list $name $slack]
  }
}
set left [expr {[lindex $least 1] - ($proposed - $given)}]
puts $handle [format "slice_worst %s %.1f at %d, %.1f at %d" [lindex $least 0] [lindex $least 1] $given $left $proposed]
puts $handle [expr {$left >= 0 ? "slice_side MET" : "slice_side MISSED"}]
close $handle
if {$left < 0} {
  error "boundary budget: the slice's [lindex $least 0] misses the proposed slice side by [format %.1f [expr {-$left}]] ps"
}
