proc scan_block_lengths {file} {
  set lengths [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) .* length (\d+) } $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $handle
  if {[dict size $lengths] == 0} {
    error "scan: no chain lengths in $file"
  }
  return $lengths
}

# scan registers among the cells, with their places; macros are left out
proc scan_register_items {cells si_pin} {
  set block [ord::get_db_block]
  set items {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm $si_pin] eq "NULL"} {
      continue
    }
    lappend items [list $inst {*}[scan_inst_center $inst]]
  }
  return $items
}

# split items {object x y} by location into groups of the given sizes, cutting across the wider extent
proc scan_partition {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set half [expr {[llength $sizes] / 2}]
  set first [lrange $sizes 0 $half-1]
  set cut [tcl::mathop::+ {*}$first]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$xspan >= $yspan ? 1 : 2}] $items]
  return [concat [scan_partition [lrange $sorted 0 $cut-1] $first] \
                 [scan_partition [lrange $sorted $cut end] [lrange $sizes $half end]]]
}

# Serpentine order within each group of registers that share a clock net (a clock gate's output or
# the clock itself), groups taken by their centroids in the same direction. A scan hop between two
# gated groups spans the trees behind both gates, and its hold then needs delay cells.
proc scan_order_by_clock {items band downward clock_pin} {
  set groups [dict create]
  foreach item $items {
    set net [[[lindex $item 0] findITerm $clock_pin] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $item
  }
  set centres {}
  dict for {name members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / $count}]
    lappend centres [list $name $x $y]
  }
  set order {}
  foreach centre [scan_serpentine $centres $band $downward] {
    lappend order {*}[scan_serpentine [dict get $groups [lindex $centre 0]] $band $downward]
  }
  return $order
}

# A synchronizer's first stage must not end a segment, where it would drive a block's pin or a port:
# the last register that does not match is moved to the end.
proc scan_keep_off_end {order avoid} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp -- $avoid [[lindex $order $index 0] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan: every register of a segment matches $avoid"
}

proc scan_new_cell {master name location connections} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc scan_link {order si_pin out_pin previous} {
  foreach item $order {
    set si [[lindex $item 0] findITerm $si_pin]
    if {[$si getNet] ne "NULL"} {
      error "scan: [[lindex $item 0] getName] has its scan input connected already"
    }
    $si connect $previous
    set previous [scan_output_net [lindex $item 0] $out_pin]
  }
  return $previous
}

# Chains through hardened blocks: scan_in[k], chain k of every block in the order given, a segment
# of the early clock's registers, a lockup latch on the early clock, a segment of the late clock's
# registers and scan_out[k]. The blocks come first, so that their scan pins stay joined as the RTL
# joins them. Segments are sized so that every chain, the blocks' chains counted, holds the same
# number of registers. The scan flops invert, so the end cell restores the polarity. A buffer or
# inverter beside each segment's last register drives the long wire onward, which keeps that wire
# off the register's functional net.
proc scan_stitch_blocks {chains blocks block_lengths early late options report} {
  set block [ord::get_db_block]
  dict with options {}
  set block_total {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend block_total [expr {[llength $blocks] * [dict get $block_lengths $k]}]
  }
  set total [expr {[llength $early] + [llength $late] + [tcl::mathop::+ {*}$block_total]}]

  set late_sizes {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend late_sizes [expr {($k + 1) * [llength $late] / $chains - $k * [llength $late] / $chains}]
  }
  set early_sizes {}
  set placed 0
  for {set k 0} {$k < $chains} {incr k} {
    set upto [expr {round(($k + 1) * double($total) / $chains)}]
    set size [expr {$upto - [tcl::mathop::+ {*}[lrange $block_total 0 $k]] \
                    - [tcl::mathop::+ {*}[lrange $late_sizes 0 $k]] - $placed}]
    if {$size < 1} {
      error "scan: no early registers left for chain $k"
    }
    lappend early_sizes $size
    incr placed $size
  }
  if {$placed != [llength $early]} {
    error "scan: $placed early registers placed in chains, [llength $early] found"
  }

  set early_groups [scan_partition $early $early_sizes]
  set late_groups [scan_partition $late $late_sizes]
  set band [expr {int($band * [$block getDbUnitsPerMicron])}]
  set handle [open $report w]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [scan_keep_off_end [scan_order_by_clock [lindex $early_groups $k] $band 1 $clock_pin] $avoid]
    set second [scan_keep_off_end [scan_order_by_clock [lindex $late_groups $k] $band 0 $clock_pin] $avoid]

    set in_net [scan_port_net $block "$in_port\[$k\]"]
    set entry [[lindex $blocks 0] findITerm "$block_in\[$k\]"]
    if {[$entry getNet] ne $in_net} {
      error "scan: [[lindex $blocks 0] getName]/$block_in\[$k\] is not on $in_port\[$k\]"
    }

    set exit [[lindex $blocks end] findITerm "$block_out\[$k\]"]
    set out_net [scan_port_net $block "$out_port\[$k\]"]
    if {[$exit getNet] ne $out_net} {
      error "scan: [[lindex $blocks end] getName]/$block_out\[$k\] does not drive $out_port\[$k\]"
    }
    $exit disconnect
    set exit_net [odb::dbNet_create $block "scan_exit_$k"]
    $exit connect $exit_net
    set last [scan_link $first $si_pin $out_pin $exit_net]

    set latch_in [odb::dbNet_create $block "scan_lockup_${k}_d"]
    scan_new_cell $buffer "scan_early_driver_$k" [[lindex $first end 0] getLocation] [list A $last Y $latch_in]
    set latch_out [odb::dbNet_create $block "scan_lockup_${k}_q"]
    set latch [scan_new_cell $lockup "scan_lockup_$k" [[lindex $second 0 0] getLocation] \
      [list D $latch_in Q $latch_out CLK [scan_port_net $block $lockup_clock]]]
    set last [scan_link $second $si_pin $out_pin $latch_out]

    set inversions [expr {[llength $first] + [llength $second]}]
    set end_cell [expr {$inversions % 2 ? $inverter : $buffer}]
    scan_new_cell $end_cell "scan_out_driver_$k" [[lindex $second end 0] getLocation] [list A $last Y $out_net]

    set length [expr {$inversions + [lindex $block_total $k]}]
    lappend lengths $length
    puts $handle "chain $k $in_port\[$k\] $out_port\[$k\] length $length blocks [lindex $block_total $k]\
      early [llength $first] late [llength $second] end $end_cell"
    foreach inst $blocks {
      puts $handle "  [$inst getName] [dict get $block_lengths $k]"
    }
    foreach item $first {
      puts $handle "  [[lindex $item 0] getName]"
    }
    puts $handle "  [$latch getName] lockup"
    foreach item $second {
      puts $handle "  [[lindex $item 0] getName]"
    }
  }
  close $handle
  puts "scan: $chains chains through [llength $blocks] blocks, lengths [lsort -integer $lengths]"
  return $lengths
}

# what a net reaches through buffers and inverters: scan inputs, block inputs, lockup latches and
# output ports, each with the parity on the way
proc scan_block_reach {net parity options} {
  dict with options {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match "$block_in\\\[*" $pin]} {
        lappend found [list block $iterm $parity]
      }
    } elseif {$pin eq $si_pin} {
      lappend found [list si $iterm $parity]
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend found [list lockup $iterm $parity]
    } elseif {[regexp $buffers [$master getName]] || [regexp $inverters [$master getName]]} {
      set next [expr {[regexp $inverters [$master getName]] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_block_reach [$output getNet] $next $options]
        }
      }
    }
  }
  return $found
}

# Follows each chain from its input port to its output port and checks the order of its parts, its
# length with the blocks' chains counted and its polarity; returns the lengths.
proc scan_trace_blocks {chains blocks block_lengths options} {
  set block [ord::get_db_block]
  dict with options {}
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set net [[$block findBTerm "$in_port\[$k\]"] getNet]
    set parity 0
    set length 0
    set parts {}
    set segment 0
    while 1 {
      set found [scan_block_reach $net $parity $options]
      if {[llength $found] != 1} {
        error "scan: chain $k forks or breaks after $length registers ([llength $found] loads)"
      }
      lassign [lindex $found 0] kind object parity
      if {$kind eq "port"} {
        break
      }
      if {$kind ne "si" && $segment > 0} {
        lappend parts $segment
        set segment 0
      }
      set inst [$object getInst]
      switch $kind {
        si {
          incr segment
          incr length
          set parity [expr {1 - $parity}]
          set net [[$inst findITerm $out_pin] getNet]
        }
        block {
          set pin [[$object getMTerm] getName]
          if {$pin ne "$block_in\[$k\]"} {
            error "scan: chain $k enters [$inst getName] at $pin"
          }
          lappend parts [$inst getName]
          incr length [dict get $block_lengths $k]
          set net [[$inst findITerm "$block_out\[$k\]"] getNet]
        }
        lockup {
          lappend parts lockup
          set net [[$inst findITerm Q] getNet]
        }
      }
      if {$net eq "NULL"} {
        error "scan: chain $k ends open at [$inst getName]"
      }
    }
    if {$segment > 0} {
      lappend parts $segment
    }
    set expected [list {*}[lmap inst $blocks {$inst getName}] * lockup *]
    if {[llength $parts] != [llength $expected] || ![string match $expected $parts]} {
      error "scan: chain $k runs through $parts"
    }
    if {$object ne "$out_port\[$k\]" || $parity} {
      error "scan: chain $k ends at $object, inverted $parity"
    }
    lappend lengths $length
  }
  return $lengths
}

# buffers that placement's repair put behind a port are taken out, so that a tree can be built
# over all its loads
proc scan_unbuffer_port {port buffers} {
  set block [ord::get_db_block]
  set net [scan_port_net $block $port]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $buffers [[$inst getMaster] getName]]} {
        continue
      }
      set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
      set inner [$output getNet]
      odb::dbInst_destroy $inst
      if {$inner ne "NULL"} {
        foreach load [$inner getITerms] {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $inner
      }
      incr removed
      set found 1
      break
    }
  }
  return $removed
}
