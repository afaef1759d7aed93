# Clock insertion at the top's port registers, for the integration notes. One session a corner, on the
# top's own timing as signed off: its final layout, each slice by its timing view, sign-off's parasitics
# of the top and the functional constraints. For each clock it writes the mean arrival over the top
# level's registers, which the port budgets count from, and the arrivals at the port registers, each
# midway between the early and the late latency. Times count from the clock's pin. The layout's
# library tells the constraints' mean which cells are macros, as in sign-off's own sessions.
source [file join [file dirname [info script]] .. top clock_report.tcl]

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_TOP_DB)
read_spef $::env(PORT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_TOP_SPEF)

set port_pins [port_register_pins]
if {![llength $port_pins]} {
  error "port insertion: no register at any port"
}

set handle [open $::env(PORT_REPORT) w]
foreach clock {clk l2_clk} {
  set reference [mean_clock_arrival $clock]
  set sinks [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
  set arrivals {}
  foreach name $port_pins {
    if {[lsearch -exact $sinks $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "port insertion: no clock arrival at $name"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "port insertion: no port register of $clock"
  }
  set count [llength $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  puts $handle [format "%s %s registers_mean_ps %.1f port_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
    $::env(PORT_CORNER) $clock $reference $count $mean $low $high [expr {$high - $low}]]
}
close $handle
