source flow/slice/corners.tcl
set ::clock_tree_built 1
set out $::env(BUDGET_SLICE_PORTS)
file delete -force $out

load_stage_at $::env(BUDGET_SLICE_DB) {ss}

# Port delays refer to the register that sign-off picked, which gives sign-off's input slacks (in_valid
# 118.4 ps against 118.3). Outputs still read about 26 ps short of sign-off, because this session
# takes the reference's early edge for an output delay where sign-off takes its late edge. A slice not
# yet signed off keeps the session's own pick.
set signed ""
if {$::env(BUDGET_SLICE_SIGNOFF) ne ""} {
  set handle [open $::env(BUDGET_SLICE_SIGNOFF)]
  set found [regexp -line {^reference\tclk\t(\S+)\t} [read $handle] -> signed]
  close $handle
  if {!$found} {
    error "boundary slice: no reference register for clk in $::env(BUDGET_SLICE_SIGNOFF)"
  }
}
set handle [open $::env(SLICE_SDC)]
set text [read $handle]
close $handle
set call {[at_mean_arrival clk]}
if {[string first $call $text] < 0} {
  error "boundary slice: $::env(SLICE_SDC) never calls at_mean_arrival for clk"
}
if {$signed ne ""} {
  set text [string map [list $call "\[list -clock clk -reference_pin \[get_pins {$signed}\]\]"] $text]
}
set referenced [file rootname $out].sdc
set handle [open $referenced w]
puts -nonewline $handle $text
close $handle
read_spef $::env(BUDGET_SLICE_SPEF)
read_sdc_strict $referenced
read_spef $::env(BUDGET_SLICE_SPEF)

# Register clock latency inside the slice, from its clock pin: the driving cell of the constraints
# is charged to the first loads of the clock port, and is taken off again.
set registers [all_registers -clock_pins]
if {[llength $registers] == 0} {
  error "boundary slice: no register clock pins in $::env(BUDGET_SLICE_DB)"
}
set loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set driver_late [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
set driver_early [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_min_rise}]]
set late [lmap pin $registers {expr {[get_property $pin arrival_max_rise] - $driver_late}}]
set early [lmap pin $registers {expr {[get_property $pin arrival_min_rise] - $driver_early}}]
if {$signed eq ""} {
  set options [at_mean_arrival clk]
  set signed [get_full_name [lindex $options [lsearch -exact $options -reference_pin]+1]]
}
set reference [get_pins $signed]

set handle [open $out.partial w]
puts $handle [format "driver %.1f %.1f" $driver_late $driver_early]
puts $handle [format "latency %.1f %.1f %d" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
  [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $registers]]
puts $handle [format "reference %s %.1f %.1f" $signed \
  [expr {[get_property $reference arrival_max_rise] - $driver_late}] \
  [expr {[get_property $reference arrival_min_rise] - $driver_early}]]

# worst setup slack through each port, against the budget that the constraints give the top;
# supplies and the ports that the constraints hold constant have none
set block [ord::get_db_block]
set unconstrained {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set type [[$block findBTerm $name] getSigType]
  if {$name eq "clk" || $type in {POWER GROUND} || $name in $::env(BUDGET_SLICE_CONSTANT)} {
    continue
  }
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend unconstrained $name
    continue
  }
  puts $handle [format "port %s %s %.1f" $name [get_property $port direction] $slack]
}
close $handle
if {[llength $unconstrained] > 0} {
  error "boundary slice: no setup path through [join $unconstrained {, }]"
}
file rename -force $out.partial $out
