proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock net -> {parent arrival}: the net on the clock input of its driver and the early arrival at
# the driver's output, up to the root, which a port drives
proc scan_clock_tree {leaves} {
  set tree [dict create]
  set pending $leaves
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $tree $net]} {
      continue
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      dict set tree $net [list "" 0.0]
      continue
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    # a clock gate has its enables besides the clock
    if {[llength $inputs] > 1} {
      set inputs [lmap input $inputs {expr {[$input getSigType] eq "CLOCK" ? $input : [continue]}}]
    }
    if {[llength $inputs] != 1} {
      error "scan: no single clock input on [$inst getName], which drives [$net getName]"
    }
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_min_rise]
    dict set tree $net [list [lindex $inputs 0] $arrival]
    lappend pending [lindex $inputs 0]
  }
  return $tree
}

proc scan_clock_path {tree net} {
  set path {}
  while {$net ne ""} {
    lappend path $net
    set net [lindex [dict get $tree $net] 0]
  }
  return $path
}

# hold slack that a hop between two leaves loses against a hop within one leaf: the rise in arrival,
# and the derate spread on the capture leaf's latency below the point that the two share, which the
# pessimism removal does not give back
proc scan_hold_loss {tree paths arrivals from to spread} {
  if {$from eq $to} {
    return 0.0
  }
  set shared [dict get $paths $to]
  foreach net [dict get $paths $from] {
    if {$net in $shared} {
      break
    }
  }
  set capture [dict get $arrivals $to]
  return [expr {$capture - [dict get $arrivals $from] + $spread * ($capture - [lindex [dict get $tree $net] 1])}]
}

proc scan_distance {item x y} {
  return [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
}

# items {inst x y ...} from the nearest to the position, each next the nearest to the one before
proc scan_nearest_walk {items x y} {
  set walk {}
  while {[llength $items]} {
    set best 0
    set shortest [scan_distance [lindex $items 0] $x $y]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set distance [scan_distance [lindex $items $index] $x $y]
      if {$distance < $shortest} {
        set best $index
        set shortest $distance
      }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend walk $item
    lassign $item inst x y
  }
  return $walk
}

# registers {inst x y leaf} in depth-first order of the clock tree: a net's own registers from west
# to east, then its branches from west to east by the mean place of their registers
proc scan_tree_walk {net children own tallies} {
  set walk [lsort -integer -index 1 [expr {[dict exists $own $net] ? [dict get $own $net] : {}}]]
  set branches {}
  foreach child [expr {[dict exists $children $net] ? [dict get $children $net] : {}}] {
    lassign [dict get $tallies $child] count sum
    lappend branches [list $child [expr {$count ? double($sum) / $count : 0.0}]]
  }
  foreach branch [lsort -real -index 1 $branches] {
    lappend walk {*}[scan_tree_walk [lindex $branch 0] $children $own $tallies]
  }
  return $walk
}

# net -> {registers, sum of their x} over the subtree below it
proc scan_tree_tally {net children own talliesName} {
  upvar $talliesName tallies
  set count 0
  set sum 0
  foreach flop [expr {[dict exists $own $net] ? [dict get $own $net] : {}}] {
    incr count
    incr sum [lindex $flop 1]
  }
  foreach child [expr {[dict exists $children $net] ? [dict get $children $net] : {}}] {
    lassign [scan_tree_tally $child $children $own tallies] branch_count branch_sum
    incr count $branch_count
    incr sum $branch_sum
  }
  dict set tallies $net [list $count $sum]
  return [list $count $sum]
}

# one chain's registers by clock leaf, from the position of its scan input port. The next leaf is
# taken from those that arrive within the tolerance of the latest one left, so that no late leaf is
# stranded behind early ones, and it is the nearest, where a hold loss over the tolerance counts as
# distance at the given weight (database units a ps). Inside a leaf the registers follow each other
# by distance.
proc scan_leaf_order {flops tree paths arrivals tolerance spread weight x y} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  set current ""
  while {[dict size $groups]} {
    set ranked [lsort -real -decreasing -index 1 [lmap leaf [dict keys $groups] {list $leaf [dict get $arrivals $leaf]}]]
    set latest [lindex $ranked 0 1]
    set next [expr {[llength $ranked] > 1 ? [lindex $ranked 1 1] : $latest}]
    set window {}
    foreach entry $ranked {
      lassign $entry leaf arrival
      if {$arrival >= ($leaf eq [lindex $ranked 0 0] ? $next : $latest) - $tolerance} {
        lappend window [list $leaf [expr {$current eq "" ? 0.0 :
          [scan_hold_loss $tree $paths $arrivals $current $leaf $spread]}]]
      }
    }
    set best ""
    foreach entry $window {
      lassign $entry leaf loss
      set distance [expr {[tcl::mathfunc::min {*}[lmap flop [dict get $groups $leaf] {scan_distance $flop $x $y}]] +
        $weight * max(0.0, $loss - $tolerance)}]
      if {$best eq "" || $distance < $shortest} {
        set best $leaf
        set shortest $distance
      }
    }
    set walk [scan_nearest_walk [dict get $groups $best] $x $y]
    lappend order {*}$walk
    lassign [lindex $walk end] inst x y
    dict unset groups $best
    set current $best
  }
  return $order
}

# registers of one chain in order, from its scan input port; the chain has been traced already
proc scan_chain_registers {net length si_pin out_port out_pin buffers inverters} {
  set registers {}
  for {set index 0} {$index < $length} {incr index} {
    set reached [lsearch -inline -index 0 [scan_reach $net 0 $si_pin $out_port $buffers $inverters] si]
    set inst [[lindex $reached 1] getInst]
    lappend registers $inst
    set net [[$inst findITerm $out_pin] getNet]
  }
  return $registers
}

# inter-leaf hops, hops over the tolerance and Manhattan length in um from the scan input port
# through the registers to the scan output port
proc scan_chain_figures {flops tree paths arrivals tolerance spread start finish micron} {
  set hops 0
  set over 0
  set length 0
  lassign $start x y
  set leaf ""
  foreach flop $flops {
    incr length [scan_distance $flop $x $y]
    lassign $flop inst x y next
    if {$leaf ne "" && $next ne $leaf} {
      incr hops
      if {[scan_hold_loss $tree $paths $arrivals $leaf $next $spread] > $tolerance} {
        incr over
      }
    }
    set leaf $next
  }
  incr length [expr {abs([lindex $finish 0] - $x) + abs([lindex $finish 1] - $y)}]
  return [list $hops $over [expr {double($length) / $micron}]]
}

# a net left without loads goes, and with it the buffers and inverters that fed only it
proc scan_drop_unloaded {name buffers inverters} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  set dropped 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp $buffers $master] && ![regexp $inverters $master]} {
      error "scan: [$inst getName] ($master) would be left driving nothing on $name"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr dropped
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr dropped [scan_drop_unloaded $input $buffers $inverters]
  }
  return $dropped
}

# chains anew by clock leaf once the tree is built, each of its old length, so that every end cell
# keeps its polarity; the registers are cut into chains in the tree's depth-first order, which keeps
# a leaf in one chain except where a cut falls, and each chain is ordered by scan_leaf_order
proc scan_restitch {chains in_port out_port si_pin out_pin clock_pin buffers inverters end_buffer end_inverter tolerance spread weight report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set lengths [scan_trace $chains $in_port $out_port $si_pin $out_pin $buffers $inverters]

  # chains as they stand, and the cell of each that takes the last register's output
  set before {}
  set ends {}
  set ports {}
  set flops {}
  set times [dict create]
  for {set k 0} {$k < $chains} {incr k} {
    set in_net [[$block findBTerm "$in_port\[$k\]"] getNet]
    set registers [scan_chain_registers $in_net [lindex $lengths $k] $si_pin $out_port $out_pin $buffers $inverters]
    set last [[[lindex $registers end] findITerm $out_pin] getNet]
    # the path back from the scan output to the last register, one step a cell: {cell input sink}
    set sink [$block findBTerm "$out_port\[$k\]"]
    set steps {}
    while 1 {
      set cell [[scan_net_driver [$sink getNet]] getInst]
      if {![regexp $buffers [[$cell getMaster] getName]] && ![regexp $inverters [[$cell getMaster] getName]]} {
        error "scan: [$cell getName] stands between chain $k and $out_port\[$k\]"
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
          set input $iterm
        }
      }
      lappend steps [list $cell $input $sink]
      if {[$input getNet] eq $last} {
        break
      }
      set sink $input
    }
    lappend ends $steps
    lappend ports [list $in_net [lrange [[$block findBTerm "$in_port\[$k\]"] getFirstPinLocation] 1 2] \
      [lrange [[$block findBTerm "$out_port\[$k\]"] getFirstPinLocation] 1 2]]

    set chain {}
    foreach inst $registers {
      set leaf [[$inst findITerm $clock_pin] getNet]
      dict lappend times $leaf [get_property [get_pins [$inst getName]/$clock_pin] arrival_min_rise]
      lappend chain [list $inst {*}[scan_inst_center $inst] $leaf]
    }
    lappend before $chain
    lappend flops {*}$chain
  }

  # leaves, their mean early arrival and their way up the tree
  set arrivals [dict map {leaf values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set tree [scan_clock_tree [dict keys $arrivals]]
  set paths [dict map {leaf values} $times {scan_clock_path $tree $leaf}]
  set children [dict create]
  set roots {}
  dict for {net entry} $tree {
    if {[lindex $entry 0] eq ""} {
      lappend roots $net
    } else {
      dict lappend children [lindex $entry 0] $net
    }
  }
  set own [dict create]
  foreach flop $flops {
    dict lappend own [lindex $flop 3] $flop
  }
  set tallies [dict create]
  set sequence {}
  foreach root $roots {
    scan_tree_tally $root $children $own tallies
    lappend sequence {*}[scan_tree_walk $root $children $own $tallies]
  }
  if {[llength $sequence] != [llength $flops]} {
    error "scan: the clock tree reaches [llength $sequence] of [llength $flops] scan registers"
  }

  set handle [open $report w]
  set start 0
  set stale {}
  set totals {0 0 0 0 0 0}
  for {set k 0} {$k < $chains} {incr k} {
    set length [lindex $lengths $k]
    lassign [lindex $ports $k] in_net scan_in scan_out
    set order [scan_leaf_order [lrange $sequence $start [expr {$start + $length - 1}]] \
      $tree $paths $arrivals $tolerance $spread [expr {$weight * $micron}] {*}$scan_in]
    incr start $length

    # relink, end cell beside the last register
    set previous $in_net
    foreach flop $order {
      set si [[lindex $flop 0] findITerm $si_pin]
      if {[$si getNet] ne "NULL"} {
        lappend stale [[$si getNet] getName]
        $si disconnect
      }
      $si connect $previous
      set previous [[[lindex $flop 0] findITerm $out_pin] getNet]
    }
    # Repair may have merged cells of the path into functional ones on the same nets. The path is
    # cut at the first net from the output that feeds more than the chain, and a cell of its own,
    # inverting as the part behind it did, takes the chain there, so that relinking moves no function.
    set steps [lindex $ends $k]
    set cut [llength $steps]
    for {set step 0} {$step < [llength $steps]} {incr step} {
      set net [[lindex $steps $step 2] getNet]
      if {[llength [$net getBTerms]] + [llength [$net getITerms]] > 2} {
        set cut $step
        break
      }
    }
    if {$cut < [llength $steps]} {
      set parity 0
      foreach item [lrange $steps $cut end] {
        if {[regexp $inverters [[[lindex $item 0] getMaster] getName]]} {
          set parity [expr {!$parity}]
        }
      }
      set master [[ord::get_db] findMaster [expr {$parity ? $end_inverter : $end_buffer}]]
      set cell [odb::dbInst_create $block $master "${out_port}_end_$k"]
      set net [odb::dbNet_create $block "${out_port}_end_${k}_net"]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isInputSignal] && ![$iterm isSpecial]} {
          set input $iterm
        }
      }
      set sink [lindex $steps $cut 2]
      $sink disconnect
      $sink connect $net
      puts "scan: chain $k left the function's cells at [[lindex $steps $cut 0] getName]; [$cell getName] takes the chain"
    } else {
      lassign [lindex $steps end] cell input
      lappend stale [[$input getNet] getName]
      $input disconnect
    }
    $input connect $previous
    $cell setLocation {*}[[lindex $order end 0] getLocation]
    $cell setPlacementStatus PLACED

    set old [scan_chain_figures [lindex $before $k] $tree $paths $arrivals $tolerance $spread $scan_in $scan_out $micron]
    set new [scan_chain_figures $order $tree $paths $arrivals $tolerance $spread $scan_in $scan_out $micron]
    puts [format "scan: chain %d, %d registers, inter-leaf hops %d -> %d, over the hold tolerance %d -> %d, wire %.0f -> %.0f um" \
      $k $length [lindex $old 0] [lindex $new 0] [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2]]
    set totals [lmap total $totals figure [concat $old $new] {expr {$total + $figure}}]

    puts $handle "chain $k $in_port\[$k\] $out_port\[$k\] length $length end [[$cell getMaster] getName]"
    foreach flop $order {
      puts $handle "  [[lindex $flop 0] getName]"
    }
  }
  close $handle

  # old scan input nets go once every chain is relinked, since a register's output may still wait
  # for its new successor in a later chain
  set dropped 0
  foreach name [lsort -unique $stale] {
    incr dropped [scan_drop_unloaded $name $buffers $inverters]
  }
  lassign $totals hops over wire new_hops new_over new_wire
  puts [format "scan: all chains, inter-leaf hops %d -> %d, over the hold tolerance %d -> %d, wire %.0f -> %.0f um" \
    $hops $new_hops $over $new_over $wire $new_wire]
  puts "scan: $dropped buffers and inverters dropped with the old scan input nets"
  return $lengths
}
