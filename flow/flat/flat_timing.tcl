set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file delete -force $reports
file mkdir $reports
set started [clock seconds]

# setup at the slow corner, hold at the fast one
switch -- $corner {
  ss { set check setup; set delay max }
  ff { set check hold; set delay min }
  default { error "flat timing: corner $corner is neither ss nor ff" }
}

# views of this corner alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the slice links as a module, so that its four copies keep their own cells and wires
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design oitc_top

# every cell but the physical ones must have a view at this corner
set references [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
set unlinked {}
foreach reference [dict keys $references] {
  if {$reference eq "oitc_slice" || [llength [get_lib_cells -quiet */$reference]] > 0} {
    continue
  }
  set physical 0
  foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unlinked $reference
  }
}
if {[llength $unlinked] > 0} {
  error "flat timing: no view at $corner for [join $unlinked {, }]"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "flat timing: $slice is linked as a cell, not as the slice's netlist"
  }
}

# parasitics of each level, the slice's under every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# constraints
set ::clock_tree_built 1
set period_scale [expr {[info exists ::env(FLAT_PERIOD_SCALE)] ? $::env(FLAT_PERIOD_SCALE) : 1.0}]
if {$period_scale != 1.0} {
  # The core clock is cut where the constraints define it, so that the port delays and
  # exceptions that refer to it afterwards still apply.
  rename create_clock create_clock_as_written
  proc create_clock {args} {
    set name [lsearch -exact $args -name]
    set period [lsearch -exact $args -period]
    if {$name >= 0 && $period >= 0 && [lindex $args $name+1] eq "clk"} {
      lset args $period+1 [expr {[lindex $args $period+1] * $::period_scale}]
    }
    create_clock_as_written {*}$args
  }
}
# port delays refer to the register that the top's own timing picked
set constraints [open $::env(FLAT_SDC)]
set text [read $constraints]
close $constraints
set references [open $::env(FLAT_REFERENCES)]
foreach line [split [string trim [read $references]] \n] {
  lassign $line clock pin
  set call "\[at_mean_arrival $clock\]"
  if {[string first $call $text] < 0} {
    error "flat timing: the constraints never call at_mean_arrival for $clock"
  }
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}
close $references
if {[regexp {\[at_mean_arrival } $text]} {
  error "flat timing: a clock of the constraints has no port reference"
}
set referenced [file join $reports constraints.referenced.sdc]
set handle [open $referenced w]
puts -nonewline $handle $text
close $handle
read_sdc $referenced
if {$period_scale != 1.0} {
  rename create_clock {}
  rename create_clock_as_written create_clock
}

# The top's constraints derate only the top's SRAMs. The slice's register files have a typical
# view only as well, so they take the 10% that the slice's own constraints give them.
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# the port loads of the constraints count only once the top's wires are read again
read_spef $::env(FLAT_TOP_SPEF)

# what was read
set summary [open [file join $reports timing.txt] w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "check $check"
puts $summary "period_scale $period_scale"
foreach clock [all_clocks] {
  puts $summary [format "clock %s %.1f" [get_name $clock] [get_property $clock period]]
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC FLAT_REFERENCES} {
  puts $summary "input $name $::env($name)"
}

write_sdc [file join $reports constraints.sdc]

# Drivers without parasitics are counted, and those whose net has loads are counted apart,
# because a dangling full adder carry or clock buffer is expected and a loaded net is not.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open [file join $reports annotation.rpt] w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: the parasitics report has no driver counts"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr loaded
  }
}
puts $summary "unannotated $unannotated partial $partial loaded $loaded"

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set handle [open [file join $reports unconstrained.rpt] w]
puts $handle $unconstrained
close $handle
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  puts $summary "unconstrained $count"
} elseif {[string trim $unconstrained] eq ""} {
  puts $summary "unconstrained 0"
} else {
  error "flat timing: the unconstrained endpoint check printed no count"
}

# worst paths over the whole unit
set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
  error "flat timing: no $check path found"
}
set worst [lindex $worst 0]
puts $summary [format "worst %.1f %s %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout} -digits 1 > [file join $reports paths.rpt]

# worst path from each level to each level
set top_cells [get_cells * -filter "ref_name != oitc_slice"]
set levels [dict create top [concat $top_cells [all_inputs]]]
set ends [dict create top [concat $top_cells [all_outputs]]]
foreach slice $slices {
  dict set levels $slice [get_cells $slice/*]
  dict set ends $slice [get_cells $slice/*]
}
set crossings [open [file join $reports crossings.rpt] w]
dict for {from starts} $levels {
  dict for {to finishes} $ends {
    set path [find_timing_paths -path_delay $delay -from $starts -to $finishes -group_path_count 1 -sort_by_slack]
    if {[llength $path] == 0} {
      puts $summary "level $from $to none"
      continue
    }
    set path [lindex $path 0]
    puts $summary [format "level %s %s %.1f %s %s" $from $to [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $crossings "== $from to $to"
    with_output_to_variable text { sta::report_path_end $path }
    puts $crossings $text
  }
}
close $crossings

# Boundary arrivals at FF, against each slice's mean register clock: the earliest change at its
# inputs, and the time until which the top needs each output held, which is its arrival less the
# hold slack of the worst path through it. The slice's least port delays are held to these.
if {$check eq "hold"} {
  foreach slice $slices {
    set clocks [lmap pin [all_registers -clock_pins] {
      expr {[string match $slice/* [get_full_name $pin]] ? [get_property $pin arrival_min_rise] : [continue]}}]
    set reference [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
    set earliest {}
    set needed {}
    foreach pin [get_pins $slice/*] {
      set name [get_full_name $pin]
      if {[regexp {/(clk|scan_\w+)(\[|$)} $name]} {
        continue
      }
      set arrival [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {[get_property $pin direction] eq "input"} {
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
          set earliest [list $arrival $name]
        }
      } else {
        set held [expr {$arrival - [get_property $pin slack_min]}]
        if {$needed eq "" || $held > [lindex $needed 0]} {
          set needed [list $held $name]
        }
      }
    }
    puts $summary [format "boundary %s %.1f %.1f %s %.1f %s" $slice $reference \
      [expr {[lindex $earliest 0] - $reference}] [lindex $earliest 1] [expr {[lindex $needed 0] - $reference}] [lindex $needed 1]]
  }
}

puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
