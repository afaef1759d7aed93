source [file join [file dirname [info script]] common.tcl]

# Counts the nets that cross each wall of register-file columns between two strips: by their pins
# after placement, and by their global routes once those stand. Tracks under the straps are not free.
load_stage $::env(SLICE_STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set layer_name M6
set report $::env(SLICE_CROSSING_REPORT)

# columns by query: macros grouped by their x range, neighbours closer than a strip joined
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set spans [lsort -unique -integer -index 0 $spans]
set walls {}
foreach span $spans {
  lassign $span x0 x1
  if {[llength $walls] > 0 && $x0 - [lindex $walls end 1] < 5 * $dbu} {
    lset walls end 1 [expr {max([lindex $walls end 1], $x1)}]
  } else {
    lappend walls [list $x0 $x1]
  }
}
set walls [lmap wall $walls {
  if {[lindex $wall 0] <= [$core xMin] + $dbu || [lindex $wall 1] >= [$core xMax] - $dbu} continue
  set wall
}]
if {[llength $walls] == 0} {
  error "no register-file column between two strips"
}

# M6 tracks inside the core, and those that a strap covers
set layer [[ord::get_db_tech] findLayer $layer_name]
set grid [$block findTrackGrid $layer]
set tracks {}
foreach y [$grid getGridY] {
  if {$y >= [$core yMin] && $y <= [$core yMax]} {
    lappend tracks $y
  }
}

set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}

set handle [open $report w]
puts $handle "[file tail $::env(SLICE_STAGE_IN)]: [expr {$routed ? {pins and global routes} : {pins}}]"
foreach wall $walls {
  lassign $wall x0 x1
  set covered [dict create]
  set by_pins 0
  set by_routes 0
  set across 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
          if {[$shape xMax] < $x0 || [$shape xMin] > $x1} continue
          foreach y $tracks {
            if {$y >= [$shape yMin] && $y <= [$shape yMax]} {
              dict set covered $y 1
            }
          }
        }
      }
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {$x < $x0} { set west 1 }
      if {$x > $x1} { set east 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $x0} { set west 1 }
      if {$x > $x1} { set east 1 }
    }
    if {$west && $east} {
      incr by_pins
    }
    set middle [expr {($x0 + $x1) / 2}]
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] <= $middle && [$box xMax] >= $middle && [$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} {
        dict set layers [[$guide getLayer] getName] 1
      }
    }
    if {[dict exists $layers $layer_name]} {
      incr by_routes
    }
    if {[dict size $layers] > 0} {
      incr across
    }
  }
  set free [expr {[llength $tracks] - [dict size $covered]}]
  set line [format "wall %.3f to %.3f um: %d nets with pins on both sides, %d of %d %s tracks free of straps (%.1f%%)" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $by_pins $free [llength $tracks] $layer_name \
    [expr {100.0 * $by_pins / $free}]]
  if {$routed} {
    append line [format ", %d nets routed across, %d of them on %s (%.1f%%)" $across $by_routes $layer_name \
      [expr {100.0 * $by_routes / $free}]]
  }
  puts $handle $line
}
close $handle
