# The slice's own clock insertion from its slow view: the mean of its earliest and latest register
# (min and max clock tree paths) at the sharpest clock edge in the tables; without the view, the
# assumed value.
proc slice_insertion {} {
  set lib $::env(TOP_SLICE_LIB_SLOW)
  if {$lib eq ""} {
    return $::env(TOP_CTS_SLICE_INSERTION)
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set paths {}
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $text]
    if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([^"]*)"} $text -> row]} {
      error "clock: no ${kind}_clock_tree_path in $lib"
    }
    lappend paths [lindex [split [string map {" " ""} $row] ,] 0]
  }
  return [expr {[clock_mean $paths] * $::env(TOP_SLICE_LIB_TIME_SCALE)}]
}

proc clock_stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [clock_mean $values] [expr {$high - $low}]]
}

# clock pins of the registers that capture input ports or launch output ports
proc port_register_pins {} {
  set ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(l2_)?clk$}]
  set pins {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
    lappend pins [get_cells -of_objects $pin]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend pins [get_cells -of_objects $pin]
  }
  set clock_pins {}
  foreach cell [lsort -unique $pins] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  return $clock_pins
}

# the clock pins of a clock's port registers, without the clock gates in front of them
proc port_register_sinks {clock} {
  set sinks [clock_sink_pins $clock]
  return [lmap pin [port_register_pins] {expr {[lsearch -exact $sinks $pin] >= 0 ? $pin : [continue]}}]
}

# Arrivals at every register and macro clock pin of each clock, late at the slow corner and early at
# the fast one, and at the slices' clock pins against the registers less the slice's own insertion.
proc clock_report {file slice_pins insertion} {
  set handle [open $file w]
  set at_ports [port_register_pins]
  foreach clock {clk l2_clk} {
    set pins [clock_sink_pins $clock]
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
      set arrivals [lmap pin $pins {get_property [get_pins $pin] $property}]
      lassign [clock_stats $arrivals] count low high mean spread
      set apart 0.0
      set farthest ""
      foreach pin $pins arrival $arrivals {
        if {[lsearch -exact $at_ports $pin] >= 0 && abs($arrival - $mean) > $apart} {
          set apart [expr {abs($arrival - $mean)}]
          set farthest $pin
        }
      }
      puts $handle [format "%s %s sinks %d insertion_ps min %.1f max %.1f mean %.1f skew_ps %.1f port_registers_apart_ps %.1f %s" \
        $clock $side $count $low $high $mean $spread $apart $farthest]
    }
  }
  set arrivals [lmap pin $slice_pins {clock_arrival $pin}]
  foreach pin $slice_pins arrival $arrivals {
    puts $handle [format "slice_pin %s late_ps %.1f" $pin $arrival]
  }
  lassign [clock_stats $arrivals] count low high mean spread
  set registers [clock_mean [clock_sink_arrivals clk]]
  puts $handle [format "slice_pins spread_ps %.1f mean_ps %.1f" $spread $mean]
  puts $handle [format "slice_insertion_ps %.1f registers_mean_ps %.1f balance_ps %.1f" $insertion $registers \
    [expr {$registers - $mean - $insertion}]]
  close $handle
}
