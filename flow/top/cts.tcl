source flow/top/corners.tcl
source flow/top/clock_tree.tcl
source flow/top/clock_report.tcl
open_corner_stage
set block [ord::get_db_block]
set trunk_master $::env(TOP_CTS_TRUNK_BUFFER)
set step $::env(TOP_CTS_TRUNK_STEP)
set centre [expr {([lindex $band_cuts 1] + [lindex $band_cuts 2]) / 2.0}]
set north_y [expr {([lindex $north_band 0] + [lindex $north_band 1]) / 2.0}]
set south_y [expr {([lindex $south_band 0] + [lindex $south_band 1]) / 2.0}]
set slices [lmap index {0 1 2 3} {$block findInst u_slice$index}]

# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the
# registers: their clock pins are taken off now and hung on the register tree's leaves later.
set sram_pins {}
foreach clock {clk l2_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[lsearch $sram_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      lappend sram_pins [list $iterm $clock]
      $iterm disconnect
    }
  }
}

# Trunks run from the west edge to the centre column, in the north band for clk and in the south band
# for l2_clk. At the end of each, one head drives the clock gates and another the registers, so that
# the gated registers can be balanced against the others. A third head takes the clock gates of the
# registers that capture input ports: they are clocked a little ahead of the mean, because every port
# delay counts from one register near the mean and its hold pays the derates on both whole trees.
proc clock_trunk {clock y step master centre port_sinks} {
  set port [[ord::get_db_block] findBTerm $clock]
  set net [$port getNet]
  set sinks [$net getITerms]
  set count [expr {int(ceil($centre / $step)) + 1}]
  set trunk [clock_run ${clock}_trunk $master $net [list 2.0 $y] [list $centre $y] $count 1]
  set root [clock_output_net [lindex $trunk end]]
  set registers [clock_buffer ${clock}_register_head $master $centre $y $root]
  set gates [clock_buffer ${clock}_gate_head $master $centre $y $root]
  set ports [clock_buffer ${clock}_port_head $master $centre $y $root]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[lsearch -exact $port_sinks [$inst getName]] >= 0} {
      set head $ports
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set head $gates
    } else {
      set head $registers
    }
    $iterm disconnect
    $iterm connect [clock_output_net $head]
  }
  return [concat $trunk [list $registers $gates $ports]]
}

# the clock gates in front of registers that capture a clock's input ports, and the ungated registers
# that capture input ports or launch output ports, so that all port registers hang on one head
proc port_capture_sinks {clock} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk l2_clk scan_en} $name] < 0 && [get_property $port is_clock] == 0} {
      lappend inputs $port
    }
  }
  set sinks {}
  set ends [get_fanout -from $inputs -endpoints_only]
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend ends $pin
  }
  foreach pin $ends {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[$net getName] eq $clock && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [$inst getName]
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
        if {[[[$gate findITerm CLK] getNet] getName] eq $clock} {
          lappend sinks [$gate getName]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}
set clk_ports [port_capture_sinks clk]
set l2_ports [port_capture_sinks l2_clk]
puts "clock: [llength $clk_ports] port sinks on clk, [llength $l2_ports] on l2_clk"
set clock_cells [clock_trunk clk $north_y $step $trunk_master $centre $clk_ports]
set root [clock_output_net [lindex $clock_cells end-3]]
lappend clock_cells {*}[clock_trunk l2_clk $south_y $step $trunk_master $centre $l2_ports]

# slice branches from the root, one string of buffers each with the same number of stages
set slice_head [clock_buffer clk_slice_head $trunk_master $centre $north_y $root]
lappend clock_cells $slice_head
set longest 0.0
foreach slice $slices {
  lassign [clock_pin_center [$slice findITerm clk]] x y
  set longest [expr {max($longest, abs($x - $centre) + abs($north_y - $y))}]
}
set stages [expr {int(ceil($longest / $step))}]
set branches [dict create]
set slice_pins {}
foreach slice $slices {
  set pin [$slice findITerm clk]
  lassign [clock_pin_center $pin] x y
  $pin disconnect
  set cells [clock_run clk_[$slice getName] $trunk_master [clock_output_net $slice_head] \
    [list $centre $north_y] [list $x [expr {[lindex $north_band 0] + 1.5}]] $stages 0]
  $pin connect [clock_output_net [lindex $cells end]]
  dict set branches clk_[$slice getName] $cells
  lappend slice_pins [$slice getName]/clk
}
detailed_placement

# The tree builder works from the clocks' sources through the clock gates, so that gated registers
# are balanced against the others; the trunks and slice branches are held as they stand.
set held [lmap cell [concat $clock_cells {*}[dict values $branches]] {
  expr {[string match *_head [$cell getName]] ? [continue] : $cell}
}]
clock_hold_cells $held 1
clock_upper_layers $held $::env(TOP_CTS_TRUNK_LAYERS)
# The delay cells are free for hold repair, and the tree builder took two of them for clock buffers on
# the four-slot top: TOP_CTS_BARRED_CELLS are barred while it runs.
if {[info exists ::env(TOP_CTS_BARRED_CELLS)]} {
  set_dont_use [get_lib_cells $::env(TOP_CTS_BARRED_CELLS)]
}
clock_tree_synthesis -max_skew $::env(TOP_CTS_MAX_SKEW) \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER)
if {[info exists ::env(TOP_CTS_BARRED_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(TOP_CTS_BARRED_CELLS)]
}
clock_hold_cells $held 0

# The port registers sit behind eight clock gates and on a few leaves of their own, and the tree
# builder balances those branches only coarsely: the early ones get delay cells until they meet the
# latest, so that every port register is clocked within a small spread of their mean.
lappend clock_cells {*}[clock_balance_leaves [port_register_pins] clk_port_head $::env(TOP_CTS_DELAY_BUFFER) \
  $::env(TOP_CTS_DELAY_STEP) placement]

# Each SRAM clock pin gets a leaf buffer of its own, beside the pin and a copy of the nearest
# ungated leaf buffer of its clock, driven from that leaf's parent, so that it is clocked with the
# registers without loading their leaf.
foreach item $sram_pins {
  lassign $item iterm clock
  lassign [clock_pin_center $iterm] px py
  set leaf ""
  set distance 1e9
  foreach pin [clock_sink_pins $clock] {
    foreach driver [[[$block findITerm $pin] getNet] getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [string match ICG* [[$cell getMaster] getName]]
          || [clock_root_of "[$cell getName]/A" {}] eq "gated"} {
        continue
      }
      lassign [clock_pin_center $driver] dx dy
      if {abs($dx - $px) + abs($dy - $py) < $distance} {
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        set leaf $cell
      }
    }
  }
  set name "[string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_leaf"
  set buffer [clock_buffer $name [[$leaf getMaster] getName] [expr {$px - 2.0}] $py [[$leaf findITerm A] getNet]]
  $iterm connect [clock_output_net $buffer]
  puts [format "clock: %s/%s on %s beside it, a copy of %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$leaf getName] $distance]
}
detailed_placement

# equal arrival at the four slice pins, then the slices' registers balanced against the top's
set sizes $::env(TOP_CTS_BRANCH_SIZES)
set delay_cell $::env(TOP_CTS_DELAY_BUFFER)
set tolerance $::env(TOP_CTS_TOLERANCE)
set delay_step $::env(TOP_CTS_DELAY_STEP)
set branches [clock_equalize $branches $slice_pins $sizes $delay_cell $delay_step $tolerance 16 placement]
set insertion [slice_insertion]
lappend clock_cells {*}[clock_balance_all $slice_head $slice_pins $insertion $::env(TOP_CTS_PORT_ADVANCE) \
  $delay_cell placement]
set branches [clock_equalize $branches $slice_pins $sizes $delay_cell $delay_step $tolerance 16 placement]
dict for {name cells} $branches {
  lappend clock_cells {*}$cells
}
detailed_placement
foreach cell $clock_cells {
  $cell setPlacementStatus FIRM
}
clock_hold_cells $clock_cells 1
clock_upper_layers [clock_own_cells] $::env(TOP_CTS_TRUNK_LAYERS)

# repair with the tree's latencies: the port delays follow the tree once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_CTS_SLEW_MARGIN) -cap_margin $::env(TOP_CTS_SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_CTS_SETUP_MARGIN)
repair_hold_with_delay_cells $::env(TOP_CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_report [file join [file dirname $::env(TOP_STAGE_OUT)] clocks.txt] $slice_pins $insertion
file delete -force $::env(TOP_REPORT)
report_corner_timing $::env(TOP_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_design_area
save_stage
