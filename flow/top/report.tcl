set report [open $::env(TOP_REPORT) w]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cells and area
set cells 0
set cell_area 0.0
set taps 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "cells %d" $cells]
puts $report [format "taps %d" $taps]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# timing by placement estimate, ideal clocks
puts $report [format "wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $report [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]

# global route, congestion kept for the estimate
global_route -allow_congestion -congestion_report_file $::env(TOP_CONGESTION_REPORT) -verbose

# Demand across the bands: signal nets with a horizontal guide that crosses a cut at the
# channels or the column's edges, against the tracks of that layer within the band.
proc band_demand {report name band cuts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  lassign $band low high
  set low [expr {$low * $dbu}]
  set high [expr {$high * $dbu}]
  foreach cut $cuts {
    set x [expr {round($cut * $dbu)}]
    array unset demand
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      array unset seen
      foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        if {[$layer getDirection] ne "HORIZONTAL" || [$box xMin] >= $x || [$box xMax] <= $x} {
          continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle < $low || $middle > $high || [info exists seen([$layer getName])]} {
          continue
        }
        set seen([$layer getName]) 1
        incr demand([$layer getName])
      }
    }
    foreach layer {M2 M4 M6} {
      set tracks [expr {int(($high - $low) / [[$tech findLayer $layer] getPitch])}]
      set used [expr {[info exists demand($layer)] ? $demand($layer) : 0}]
      puts $report [format "%s band at x %.1f %s: %d nets on %d tracks, %.1f%%" $name $cut $layer $used $tracks \
        [expr {100.0 * $used / $tracks}]]
    }
  }
}

band_demand $report north $north_band $band_cuts
band_demand $report south $south_band $band_cuts
close $report

report_checks -path_delay max -group_path_count 5
report_design_area
