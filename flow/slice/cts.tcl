source [file join [file dirname [info script]] corners.tcl]

load_stage_at $::env(SLICE_STAGE_IN) {ss ff}
set_dont_use $::env(SLICE_DONT_USE)
set report $::env(SLICE_STAGE_OUT).rpt
file delete $report

# the tree builder would put the register files on a macro tree of their own, clocked well before
# the registers that feed them. Their clock pins come off the net now and hang on the register tree.
set block [ord::get_db_block]
set macro_clocks {}
set macro_buffers {}
set macro_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(SLICE_MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend macro_roots [$iterm getNet]
      $iterm disconnect
      lappend macro_clocks $iterm
    }
  }
}

clock_tree_synthesis -root_buf $::env(SLICE_CTS_ROOT_BUFFER) -buf_list $::env(SLICE_CTS_BUFFERS) \
  -sink_clustering_size $::env(SLICE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(SLICE_CTS_CLUSTER_DIAMETER)

# the net that a tree net hangs from, through the tree's buffers
proc clock_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $::env(SLICE_BUFFER_CELLS) [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
        set net [$iterm getNet]
      }
    }
  }
}

# each register file gets a buffer of its own beside its clock pins, fed from the net that feeds
# the nearest leaf buffer: its two pins load as much as fifty register clock pins, so hung on a
# leaf they would hold back that leaf's registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp $::env(SLICE_BUFFER_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set input {}
  set drives_registers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $net
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {[[$load getMTerm] getName] eq "CLK" && [$sink findITerm GCLK] eq "NULL"} {
          set drives_registers 1
          break
        }
      }
    }
  }
  if {$drives_registers && $input ne "" && [clock_root $input] in $macro_roots} {
    lassign [$inst getLocation] x y
    lappend leaves [list $input $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "clock tree: no leaf buffer of the register files' clock drives a register"
}

set macro_buffer [[ord::get_db] findMaster $::env(SLICE_MACRO_CLOCK_BUFFER)]
set index 0
foreach inst [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  set pins [lmap iterm $macro_clocks {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set parent $net
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, fed from %s %.1f um away" [$inst getName] [$net getName] \
    [$parent getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  set first [lindex $pins 0]
  lappend macro_buffers $buffer "[[$first getInst] getName]/[[$first getMTerm] getName]"
  incr index
}
detailed_placement
repair_clock_nets

set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
estimate_parasitics -placement

# The register files ask 50 ps of hold on their write pins, and hung beside the leaves their clock
# arrived some 50 ps after the registers that write them, so hold repair put two or three cells on
# each of 700 write pins. Their buffers now hang from a head of their own, which stands beside the
# root buffer and clocks them ahead of every register. The lead grows at SS with the tree, while the
# read data's delay of the typical view does not. Hung straight on the root's net, the sixteen
# buffers slowed the whole tree and the read paths missed hold at SS, and a head on the port's net
# slowed it by 30 ps at SS through the port's driver.
set root_net [[$block findBTerm clk] getNet]
set root_buffer {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [regexp $::env(SLICE_BUFFER_CELLS) [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "clock tree: no root buffer on the clock port"
}
set head [odb::dbInst_create $block $macro_buffer macro_clock_head]
set head_net [odb::dbNet_create $block macro_clock_head_net]
$head_net setSigType CLOCK
[$head findITerm A] connect [[$root_buffer findITerm Y] getNet]
[$head findITerm Y] connect $head_net
foreach {buffer pin} $macro_buffers {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $head_net
}
$head setLocation {*}[$root_buffer getLocation]
$head setPlacementStatus PLACED
detailed_placement
repair_clock_nets
estimate_parasitics -placement
set earliest [tcl::mathfunc::min {*}[lmap pin [all_registers -edge_triggered -clock_pins] {
  expr {[string match *u_macro* [get_full_name $pin]] ? [continue] : [get_property $pin arrival_min_rise]}}]]
foreach {buffer pin} $macro_buffers {
  puts [format "clock tree: %s at %.1f ps, the earliest register at %.1f ps" $pin \
    [get_property [get_pins $pin] arrival_min_rise] $earliest]
}
estimate_parasitics -placement
report_clock_skew -digits 1 >> $report
report_corners $report "after the tree"

# Timing repair waits for the repair stage, after the chains are stitched again by clock leaf. Done
# here, it once rebuilt the logic at a chain's register, and a scan input then hung on a gate.
check_placement -verbose

save_stage $::env(SLICE_STAGE_OUT)
