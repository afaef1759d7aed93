proc scan_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split items {object x y} across their wider extent into the fewest parts of at most limit each
proc scan_split {items limit} {
  set parts [expr {([llength $items] + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$xspan >= $yspan ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {[llength $sorted] * ($parts / 2) / $parts}]
  return [concat [scan_split [lrange $sorted 0 $cut-1] $limit] [scan_split [lrange $sorted $cut end] $limit]]
}

# serpentine through bands of the given height, north to south or back
proc scan_serpentine {items band downward} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 2] / $band}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc scan_drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      scan_sweep $inst
    }
  }
}

# remove a cell left without loads, and the cells that fed only it (the tie cells of the RTL outputs)
proc scan_sweep {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_sweep $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# chains of equal length by location: stripes of equal count from west to east, each run south along
# its west half and north along its east half, so that both ends lie at the north edge; the scan
# flops have only an inverting output, so a chain of odd length ends in an inverter and every chain
# passes its data unchanged
proc scan_stitch {chains in_port out_port si_pin out_pin buffer inverter band report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm $si_pin] eq "NULL"} {
      continue
    }
    lappend flops [list $inst {*}[scan_inst_center $inst]]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count scan registers for $chains chains"
  }
  set band [expr {int($band * [$block getDbUnitsPerMicron])}]
  set flops [lsort -integer -index 1 $flops]
  set handle [open $report w]
  set lengths {}
  set start 0
  for {set k 0} {$k < $chains} {incr k} {
    set end [expr {($k + 1) * $count / $chains}]
    set stripe [lsort -integer -index 1 [lrange $flops $start $end-1]]
    set start $end
    set half [expr {[llength $stripe] / 2}]
    set order [concat [scan_serpentine [lrange $stripe 0 $half-1] $band 1] \
                      [scan_serpentine [lrange $stripe $half end] $band 0]]

    set previous [scan_port_net $block "$in_port\[$k\]"]
    foreach item $order {
      set inst [lindex $item 0]
      set si [$inst findITerm $si_pin]
      if {[$si getNet] ne "NULL"} {
        error "scan: [$inst getName] has its scan input connected already"
      }
      $si connect $previous
      set previous [scan_output_net $inst $out_pin]
    }

    set out [scan_port_net $block "$out_port\[$k\]"]
    scan_drop_driver $out
    set length [llength $order]
    set master [$db findMaster [expr {$length % 2 ? $inverter : $buffer}]]
    set cell [odb::dbInst_create $block $master "scan_out_driver_$k"]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $previous
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out
      }
    }
    set last [lindex $order end 0]
    $cell setLocation {*}[$last getLocation]
    $cell setPlacementStatus PLACED

    lappend lengths $length
    puts $handle "chain $k $in_port\[$k\] $out_port\[$k\] length $length end [$master getName]"
    foreach item $order {
      puts $handle "  [[lindex $item 0] getName]"
    }
  }
  close $handle
  puts "scan: $chains chains, lengths [lsort -integer -unique $lengths]"
  return $lengths
}

# buffer tree for the scan enable, built bottom-up by location so that no net drives over fanout loads
proc scan_enable_tree {port buffer fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [scan_port_net $block $port]
  set master [$db findMaster $buffer]
  set loads {}
  foreach iterm [$root getITerms] {
    lappend loads [list $iterm {*}[scan_inst_center [$iterm getInst]]]
  }
  set level 0
  set made 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [scan_split $loads $fanout] {
      # the buffer and its net take different names, since a netlist reader refuses a cell and a net of one name
      set name "${port}_tree_${level}_$index"
      set cell [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set sumx 0
      set sumy 0
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
        incr sumx [lindex $item 1]
        incr sumy [lindex $item 2]
      }
      set x [expr {$sumx / [llength $group]}]
      set y [expr {$sumy / [llength $group]}]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $root
          lappend next [list $iterm $x $y]
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr index
      incr made
    }
    set loads $next
    incr level
  }
  puts "scan: $port tree of $made buffers in $level levels, at most $fanout loads a net"
  return $made
}
