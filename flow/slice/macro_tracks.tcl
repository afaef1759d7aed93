source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SLICE_STAGE_IN)

# the floorplan places the register files exactly on their planned rows, which leaves their M4 pins
# between M4 tracks, and the router then finds no way into any of them. Each register file moves by
# less than half a track pitch to put its pins on tracks, and its M4 to M5 supply vias move with it
# along the M5 straps.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $::env(SLICE_MACRO_PIN_LAYER)]
set grid [$block findTrackGrid $pin_layer]
set tracks [$grid getGridY]

proc nearest_track {tracks y} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] <= $y} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set below [lindex $tracks $low]
  set above [lindex $tracks $high]
  return [expr {$y - $below <= $above - $y ? $below : $above}]
}

proc pin_centres {inst layer} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set shape [$iterm getBBox]
          lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }
  return $centres
}

set supply_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $::env(SLICE_MACRO_PIN_LAYER)} {
        lappend supply_vias [list $swire $box $via]
      }
    }
  }
}

set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set centre [lindex [pin_centres $inst $pin_layer] 0]
  set shift [expr {[nearest_track $tracks $centre] - $centre}]
  set outline [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM

  set moved 0
  set others {}
  foreach entry $supply_vias {
    lassign $entry swire box via
    lassign [$box getViaXY] via_x via_y
    if {$via_x > [$outline xMin] && $via_x < [$outline xMax] &&
        $via_y > [$outline yMin] && $via_y < [$outline yMax]} {
      odb::dbSBox_create $swire $via $via_x [expr {$via_y + $shift}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr moved
    } else {
      lappend others $entry
    }
  }
  set supply_vias $others
  foreach centre [pin_centres $inst $pin_layer] {
    if {[nearest_track $tracks $centre] != $centre} {
      incr off_track
    }
  }
  puts [format "macro tracks: %s moved %.3f um, %d supply vias with it" [$inst getName] \
    [expr {$shift / double([$block getDbUnitsPerMicron])}] $moved]
}
if {$off_track > 0} {
  error "macro tracks: $off_track register-file pins still lie between tracks"
}

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $::env(SLICE_STAGE_OUT)
