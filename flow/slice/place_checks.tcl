set failures {}

check_setup -unconstrained_endpoints -verbose > $::env(SLICE_STAGE_OUT).unconstrained.rpt
set handle [open $::env(SLICE_STAGE_OUT).unconstrained.rpt]
set listing [read $handle]
close $handle
if {[string trim $listing] ne ""} {
  lappend failures "[regexp -all -line {^\s+\S} $listing] unconstrained endpoints"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] &&
        [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures] > 0} {
  error "placement checks failed: [join $failures {; }]"
}
puts "placement checks: constraints, macros and supplies clean"
