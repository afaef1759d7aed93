# Hold repair pads ends beyond their need: on release 1.1's top, the crossbar's output registers kept
# 55 to 85 ps of hold at FF behind one or two delay cells of 30 to 40 ps each, and the residency's
# paths into the same pins, the top's slowest, carried those cells at SS (Top hold, run 2). Each hold
# cell goes out again where every path through it keeps its margin at both corners without it.

# The worst hold slack of the paths through a pin at one corner, among those that the extra options
# select, and the delay that the pin's cell adds to that path, input pin to output pin; "" where no
# such path runs through the pin.
proc hold_through {pin corner args} {
  set paths [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set output_arrival ""
  set input_arrival ""
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$cell/A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$name eq "$cell/Y"} {
      set output_arrival [get_property $point arrival]
    }
  }
  if {$input_arrival eq "" || $output_arrival eq ""} {
    error "hold recovery: the path through $cell/Y does not name both of its pins"
  }
  return [list [get_property $path slack] [expr {$output_arrival - $input_arrival}]]
}

# whether a cell drives the data pins of registers and macros alone, so that no path runs through it
# and another cell
proc hold_cell_is_leaf {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
      return 0
    }
  }
  return 1
}

# Removes the delay cells of hold repair (by the prefix that repair gives them and their masters)
# whose paths keep their margins without them, the last added first, and returns the counts removed
# and kept. Every path keeps margin at each corner; at the fast corner, paths from the input ports
# keep port_margin and paths into the slices' inputs keep slice_margin, which the routed ECO
# restores on extracted wires anyway. Buffers that repair named alike drive long wires and stay.
# With a batch size, cells that drive only the ends of paths go out that many at a time, since no path
# runs through two of them. The tool logs each removal, and stops logging them after 1,000, which the
# hold census must read.
proc recover_hold_cells {prefix masters margin corners port_margin slice_inputs slice_margin {batch_size 0}} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^${prefix}(\\d+)\$" $name -> number] && [lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend cells [list $number $name]
    }
  }
  set checks {}
  foreach corner $corners {
    lappend checks [list $corner $margin {}]
  }
  lappend checks [list fast $port_margin [list -from [all_inputs -no_clocks]]]
  lappend checks [list fast $slice_margin [list -to $slice_inputs]]
  set removed 0
  set kept 0
  set batch {}
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    set name [lindex $entry 1]
    set leaf [expr {$batch_size > 0 && [hold_cell_is_leaf [$block findInst $name]]}]
    if {!$leaf && [llength $batch] > 0} {
      remove_buffers {*}$batch
      set batch {}
    }
    set pin [get_pins $name/Y]
    set free 1
    set timed 0
    foreach check $checks {
      lassign $check corner least options
      set through [hold_through $pin $corner {*}$options]
      if {$through eq ""} {
        continue
      }
      incr timed
      lassign $through slack delay
      if {$slack - $delay < $least} {
        set free 0
        break
      }
    }
    if {$free && $timed > 0 && $leaf} {
      lappend batch $name
      if {[llength $batch] >= $batch_size} {
        remove_buffers {*}$batch
        set batch {}
      }
      incr removed
    } elseif {$free && $timed > 0} {
      remove_buffers $name
      incr removed
    } else {
      incr kept
    }
  }
  if {[llength $batch] > 0} {
    remove_buffers {*}$batch
  }
  return [list $removed $kept]
}
