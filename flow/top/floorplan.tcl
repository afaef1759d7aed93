source flow/top/common.tcl
read_views
read_verilog $::env(TOP_NETLIST)
link_design oitc_top
read_sdc $::env(TOP_SDC)
source $::env(TOP_GEOMETRY)

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(TOP_TRACKS_TCL)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The channels are left without rows and blocked: a cell there reaches the column only
# over a slice, where the top has no horizontal layer.
proc cut_rows {box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y1 || [$bounds yMax] <= $y0 || [$bounds xMin] >= $x1 || [$bounds xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set pieces [list [list [$bounds xMin] [expr {($x0 - [$bounds xMin]) / $step}]]]
    set right [expr {[$bounds xMin] + (($x1 - [$bounds xMin] + $step - 1) / $step) * $step}]
    lappend pieces [list $right [expr {([$bounds xMax] - $right) / $step}]]
    set orientation [$row getOrient]
    set direction [$row getDirection]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    foreach piece $pieces suffix {a b} {
      lassign $piece x sites
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$suffix $site $x $y $orientation $direction $sites $step
      }
    }
  }
}

foreach box $channel_boxes {
  cut_rows $box
  create_blockage -region $box
}

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# slices west to east in the order of their index
set slices [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> first
  regexp {(\d+)$} [$b getName] -> second
  expr {$first - $second}
}}} [instances_of oitc_slice {.}]]
if {[llength $slices] != [llength $slice_places]} {
  error "found [llength $slices] slices for [llength $slice_places] places"
}
foreach inst $slices place $slice_places {
  lassign $place x y orientation
  fix_macro $inst $x $y $orientation
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([lindex $die_area 0], [$box xMin] / double($dbu) - $slice_halo)}] \
    [expr {max([lindex $die_area 1], [$box yMin] / double($dbu) - $slice_halo)}] \
    [expr {min([lindex $die_area 2], [$box xMax] / double($dbu) + $slice_halo)}] \
    [expr {min([lindex $die_area 3], [$box yMax] / double($dbu) + $slice_halo)}]]
}

# srams in the centre column
dict for {role place} $sram_places {
  set found [instances_of [dict get $place master] [dict get $place hierarchy]]
  if {[llength $found] != 1} {
    error "$role: [llength $found] instances of [dict get $place master] match [dict get $place hierarchy]"
  }
  fix_macro [lindex $found 0] [dict get $place x] [dict get $place y] [dict get $place orientation]
}

source $::env(TOP_PINS)
report_design_area
save_stage
