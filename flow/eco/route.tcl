source [file join [file dirname [info script]] .. slice corners.tcl]

set ::clock_tree_built 1
load_stage_at $::env(ECO_BASE_DB) {ss ff}
set out $::env(ECO_STAGE_OUT)
set report $out.rpt
file delete $report $out.drc.rpt $out.antenna.rpt $out.rejected.odb $out.rejected.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the database escapes brackets in names that the netlist writes plain
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "patch names an instance that the database lacks: $name"
  }
  return $inst
}

proc find_net {name} {
  foreach candidate [list [escaped $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return [odb::dbNet_create $::block [escaped $name]]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# placement of every cell before the patch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# patch
global_route -start_incremental
set touched {}
set added {}
set removed 0
set handle [open $::env(ECO_PATCH_FILE)]
while {[gets $handle line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {$words eq ""} {
    continue
  }
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name x y
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "patch names a cell that the libraries lack: $master_name"
      }
      set inst [odb::dbInst_create $block $master [escaped $name]]
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch names a pin that $name lacks: $pin"
      }
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [find_net $net_name]
      $iterm connect $net
      touch $net
    }
    disconnect {
      lassign $words - name pin
      set iterm [[find_inst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
close $handle

# nets that the patch left without any pin
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}

# room for the new cells: fillers are taken out only near where they go
set window [expr {round($::env(ECO_FILL_WINDOW) * $units)}]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}

# only the new cells move: the rest is locked around legalisation and gets its own status back
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose
global_connect

# wires of every net whose pins changed or moved are routed anew
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $report "after the patch on global routes"

# The router can stop on a pin without access on a net that the patch did not touch (DRT-1231). Such
# nets lose their wires too and the route is run again, once.
proc route_pass {out} {
  if {[catch {detailed_route -output_drc $out.drc.rpt -verbose 1} message]} {
    set nets {}
    foreach word [regexp -inline -all {[^\s'"]+} $message] {
      set net [$::block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {[string first DRT-1231 $message] < 0 || $nets eq ""} {
      error $message
    }
    puts "eco: route stopped on [llength $nets] nets without pin access, their wires are routed anew"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $out.drc.rpt -verbose 1
  }
  set violations 0
  if {[file exists $out.drc.rpt]} {
    set handle [open $out.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  return $violations
}

# rerouted long nets can break the antenna rules again, which bridges cure without new cells
set violations [route_pass $out]
set antennas [check_antennas -report_file $out.antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "eco: antenna round $round, $antennas violations"
  repair_antennas -jumper_only
  set violations [route_pass $out]
  set antennas [check_antennas -report_file $out.antenna.rpt]
}
check_placement
global_connect

# cells that moved, against the base
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}

set handle [open $report a]
puts $handle "cells added [llength $added], removed $removed, moved $moved"
puts $handle "fillers removed $fillers_removed, nets emptied $emptied, nets routed anew $rerouted"
puts $handle "router violations $violations, antenna violations $antennas"
close $handle
report_design_area >> $report

if {$violations > 0 || $antennas > 0 || $moved > 0} {
  save_stage $out.rejected
  error "eco route left $violations router and $antennas antenna violations and moved $moved cells"
}
save_stage $out
