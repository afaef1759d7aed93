proc clock_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc clock_pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a buffer centred on a point in microns, driving a clock net named after it (a netlist reader refuses a cell and a net of one name)
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  set master [$cell getMaster]
  $cell setLocation [expr {[clock_dbu $x] - [$master getWidth] / 2}] [expr {[clock_dbu $y] - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

# count buffers evenly on a straight run; with from_start the first stands at the start, else the
# run is split into count equal steps and the last stands at the end
proc clock_run {name master input start end count from_start} {
  lassign $start x0 y0
  lassign $end x1 y1
  set cells {}
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {$from_start ? ($count > 1 ? double($i) / ($count - 1) : 0.0) : double($i + 1) / $count}]
    set cell [clock_buffer ${name}_$i $master [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    lappend cells $cell
    set net [[$cell findITerm Y] getNet]
  }
  return $cells
}

proc clock_output_net {cell} {
  return [[$cell findITerm Y] getNet]
}

# Parasitics for the next measurement. On routed estimates the nets that an edit touched are routed
# first: an edited net would otherwise be priced on placement alone, and arrivals would jump.
proc clock_estimate {estimate} {
  if {$estimate eq "global_routing"} {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics -$estimate
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# clock pins of the registers and macros that a clock reaches, without the slices
proc clock_sink_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc clock_sink_arrivals {clock} {
  return [lmap pin [clock_sink_pins $clock] {clock_arrival $pin}]
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# a buffer in front of one input pin, at the pin
proc clock_delay_before {iterm master name} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
    -location [clock_pin_center $iterm]]
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

# Brings every branch up to the latest one: a branch late by more than a delay cell's step gets one
# in front of its clock pin; in a nearer one each buffer in turn takes the size that comes closest.
# The delay goes at the pin, on the branch's shortest net, because a net whose loads change loses its
# routed estimate until it is routed again.
proc clock_equalize {branches pins sizes delay_cell step tolerance rounds estimate} {
  set previous ""
  set added {}
  for {set round 0} {$round < $rounds} {incr round} {
    clock_estimate $estimate
    set arrivals [lmap pin $pins {clock_arrival $pin}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts "clock: branch arrivals [lmap arrival $arrivals {format %.1f $arrival}]"

    # On the routed estimate every round routes again, and the other branches' routes move with it.
    # A round after which the latest branch is later than before is taken back, because otherwise
    # the branches ratchet later round by round and the whole tree follows them.
    if {$previous ne "" && $latest > $previous + $tolerance} {
      foreach {name cell} $added {
        clock_remove_buffer $cell
        dict set branches $name [lrange [dict get $branches $name] 0 end-1]
      }
      clock_estimate $estimate
      puts [format "clock: the latest branch moved from %.1f to %.1f, the round's delay cells removed" $previous $latest]
      break
    }
    set previous $latest
    set added {}

    set changed 0
    foreach name [dict keys $branches] pin $pins arrival $arrivals {
      set gap [expr {$latest - $arrival}]
      set cells [dict get $branches $name]
      if {$gap > $step} {
        set cell [clock_delay_before [[ord::get_db_block] findITerm $pin] $delay_cell "${name}_delay_${estimate}_$round"]
        dict set branches $name [concat $cells [list $cell]]
        lappend added $name $cell
        set changed 1
      } elseif {$gap > $tolerance} {
        set best_gap $gap
        foreach cell $cells {
          set best [[$cell getMaster] getName]
          if {[lsearch $sizes $best] < 0} {
            continue
          }
          foreach size $sizes {
            $cell swapMaster [[ord::get_db] findMaster $size]
            clock_estimate $estimate
            set trial [expr {abs($latest - [clock_arrival $pin])}]
            if {$trial < $best_gap} {
              set best $size
              set best_gap $trial
            }
          }
          $cell swapMaster [[ord::get_db] findMaster $best]
        }
        set changed [expr {$changed || $best_gap < $gap}]
      }
    }
    if {!$changed} {
      break
    }
  }
  return $branches
}

proc clock_hold_cells {cells hold} {
  foreach cell $cells {
    set nets [get_nets [[clock_output_net $cell] getName]]
    if {$hold} {
      set_dont_touch [get_cells [$cell getName]]
      set_dont_touch $nets
    } else {
      unset_dont_touch [get_cells [$cell getName]]
      unset_dont_touch $nets
    }
  }
}

# The trunks and slice branches keep to the upper layers, whose resistance is little over half of
# M4's and M5's: that shortens the trees and keeps the branches' arrivals as they were set on the
# estimate after detailed routing.
proc clock_upper_layers {cells layers} {
  set_net_routing -layers $layers [get_nets [lmap cell $cells {[clock_output_net $cell] getName}]]
}

# the cell that drives a net, or an empty string for a port
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the head cell that a sink's clock comes through, or gated if a clock gate comes first
proc clock_root_of {pin heads} {
  set block [ord::get_db_block]
  set net [[$block findITerm $pin] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return gated
    }
    if {[lsearch $heads [$driver getName]] >= 0} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# a buffer taken out again, its loads back on its input net
proc clock_remove_buffer {cell} {
  set input [[$cell findITerm A] getNet]
  set output [clock_output_net $cell]
  odb::dbInst_destroy $cell
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc clock_group_arrivals {groups estimate} {
  clock_estimate $estimate
  set arrivals {}
  foreach {name head pins offset} $groups {
    lappend arrivals [expr {[clock_mean [lmap pin $pins {clock_arrival $pin}]] + $offset}]
  }
  puts "clock: group arrivals [lmap {name head pins offset} $groups arrival $arrivals {format %s=%.1f $name $arrival}]"
  return $arrivals
}

# Groups of clock pins, each behind a head cell of its own, are brought to one arrival: the mean of
# a group plus its offset is the group's arrival. The earliest group gets a delay cell in front of
# its head, which stays only if the spread of the groups narrows.
proc clock_balance {groups delay_cell rounds estimate} {
  set added {}
  set arrivals [clock_group_arrivals $groups $estimate]
  for {set round 0} {$round < $rounds} {incr round} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set index [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
    set head [lindex $groups [expr {4 * $index + 1}]]
    set cell [clock_delay_before [$head findITerm A] $delay_cell "[$head getName]_delay_${estimate}_$round"]
    set trial [clock_group_arrivals $groups $estimate]
    if {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial] >= $spread} {
      clock_remove_buffer $cell
      clock_estimate $estimate
      break
    }
    lappend added $cell
    set arrivals $trial
  }
  return $added
}

# a clock's sinks split by the head they come through: its register head, its port head, or a clock
# gate behind either of the other heads
proc clock_groups {clock} {
  set heads [list ${clock}_register_head ${clock}_port_head ${clock}_gate_head]
  set groups [dict create register {} port {} gated {}]
  foreach pin [clock_sink_pins $clock] {
    set root [clock_root_of $pin $heads]
    if {$root eq "${clock}_register_head"} {
      dict lappend groups register $pin
    } elseif {$root eq "gated"} {
      dict lappend groups [expr {[clock_behind_gate $pin ${clock}_port_head] ? "port" : "gated"}] $pin
    } elseif {$root eq "${clock}_port_head"} {
      dict lappend groups port $pin
    } else {
      error "clock: $pin is reached from [expr {$root eq {} ? {no head} : $root}]"
    }
  }
  return $groups
}

# whether the clock gate in front of a sink is reached from the given head
proc clock_behind_gate {pin head} {
  set block [ord::get_db_block]
  set net [[$block findITerm $pin] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [expr {[clock_root_of "[$driver getName]/CLK" [list $head]] eq $head}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The top's registers (ungated, gated and those that capture ports) and the slices' registers behind
# their pins brought to one arrival, the port group ahead by the given advance; and so l2_clk.
proc clock_balance_all {slice_head slice_pins insertion advance delay_cell estimate} {
  set block [ord::get_db_block]
  set added {}
  foreach clock {clk l2_clk} {
    set members [clock_groups $clock]
    set groups {}
    foreach {name offset} [list register 0.0 gated 0.0 port $advance] {
      if {[llength [dict get $members $name]] > 0} {
        set head [expr {$name eq "register" ? "${clock}_register_head" : ($name eq "port" ? "${clock}_port_head" : "${clock}_gate_head")}]
        lappend groups $name [$block findInst $head] [dict get $members $name] $offset
      }
    }
    if {$clock eq "clk"} {
      lappend groups slices $slice_head $slice_pins $insertion
    }
    lappend added {*}[clock_balance $groups $delay_cell 24 $estimate]
  }
  return $added
}

# the trunks, heads, slice branches and delay cells that this flow places, by their names
proc clock_own_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(l2_)?clk_} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# the buffers between a head cell and a clock pin, head side first
proc clock_branch_cells {pin head} {
  set block [ord::get_db_block]
  set cells {}
  set net [[$block findITerm $pin] getNet]
  while 1 {
    set driver [clock_net_driver $net]
    if {$driver eq "" || [$driver getName] eq $head} {
      break
    }
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# The leaves behind a head that reach the given register clock pins, each with the mean arrival of
# those pins. A leaf is the cell that drives a pin's net: a clock gate or the tree's last buffer.
proc clock_leaf_arrivals {pins head estimate} {
  clock_estimate $estimate
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin $pins {
    set driver [clock_net_driver [[$block findITerm $pin] getNet]]
    if {$driver eq "" || ([clock_root_of $pin [list $head]] ne $head && ![clock_behind_gate $pin $head])} {
      continue
    }
    dict lappend leaves [$driver getName] [clock_arrival $pin]
  }
  set means [dict create]
  dict for {leaf arrivals} $leaves {
    dict set means $leaf [clock_mean $arrivals]
  }
  return $means
}

# Leaves earlier than the latest by more than half a delay cell's step get one in front of their
# input, round by round, while the spread of the leaves narrows.
proc clock_balance_leaves {pins head delay_cell step estimate} {
  set block [ord::get_db_block]
  set added {}
  set means [clock_leaf_arrivals $pins $head $estimate]
  for {set round 0} {$round < 8} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "clock: %d port leaves, spread %.1f ps" [dict size $means] $spread]
    set cells {}
    dict for {leaf mean} $means {
      if {$latest - $mean > $step / 2.0} {
        set inst [$block findInst $leaf]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lappend cells [clock_delay_before [$inst findITerm $input] $delay_cell "${head}_leaf_delay_${round}_[llength $added]_[llength $cells]"]
      }
    }
    if {[llength $cells] == 0} {
      break
    }
    set trial [clock_leaf_arrivals $pins $head $estimate]
    set trial_spread [expr {[tcl::mathfunc::max {*}[dict values $trial]] - [tcl::mathfunc::min {*}[dict values $trial]]}]
    if {$trial_spread >= $spread} {
      foreach cell $cells {
        clock_remove_buffer $cell
      }
      clock_estimate $estimate
      break
    }
    lappend added {*}$cells
    set means $trial
  }
  return $added
}

# the clock pin in front of a port register that the port skew step delays: its clock gate's, or its
# leaf's where it has no gate; "" where the register hangs on a head
proc clock_port_front {pin} {
  set leaf [clock_net_driver [[[ord::get_db_block] findITerm $pin] getNet]]
  set front $leaf
  while {$front ne "" && ![string match *_head [$front getName]]} {
    if {[string match ICG* [[$front getMaster] getName]]} {
      return [$front findITerm CLK]
    }
    set front [clock_net_driver [[$front findITerm A] getNet]]
  }
  return [expr {$leaf eq "" || [string match *_head [$leaf getName]] ? "" : [$leaf findITerm A]}]
}

# Sign-off holds every port register near the mean clock arrival of all the top's registers. Each
# port clock gate, or leaf of ungated port registers, whose earliest register comes more than the
# limit before that mean gets delay cells in front of its clock pin, on the parasitics already
# estimated. The cells move the mean too, so the floor is found from the mean that they will give.
proc clock_port_floor {limit delay_cell step tag} {
  set arrivals [clock_sink_arrivals clk]
  set mean [clock_mean $arrivals]
  set fronts [dict create]
  foreach pin [port_register_sinks clk] {
    set front [clock_port_front $pin]
    if {$front eq ""} {
      continue
    }
    set arrival [clock_arrival $pin]
    set members 0
    if {[dict exists $fronts $front]} {
      lassign [dict get $fronts $front] earliest members
      set arrival [expr {min($earliest, $arrival)}]
    }
    dict set fronts $front [list $arrival [incr members]]
  }
  set predicted $mean
  for {set pass 0} {$pass < 10} {incr pass} {
    set floor [expr {$predicted - $limit}]
    set counts [dict create]
    set shift 0.0
    dict for {front entry} $fronts {
      lassign $entry earliest members
      set count [expr {max(0, int(ceil(($floor - $earliest) / $step)))}]
      dict set counts $front $count
      set shift [expr {$shift + $count * $step * $members}]
    }
    set next [expr {$mean + $shift / [llength $arrivals]}]
    if {abs($next - $predicted) < 0.5} {
      break
    }
    set predicted $next
  }
  puts [format "clock: port registers from %.1f ps, mean %.1f ps, floor %.1f ps" \
    [tcl::mathfunc::min {*}[lmap entry [dict values $fronts] {lindex $entry 0}]] $mean $floor]
  set cells {}
  dict for {front count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      set cell [clock_delay_before $front $delay_cell "clk_port_delay_${tag}_[llength $cells]"]
      lappend cells $cell
      set front [$cell findITerm A]
    }
  }
  return $cells
}
