# words: top= out= libs= sdc= resets= boxes= defines= (lists with commas), then the sources
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set setting($key) [split $value ,]
  } else {
    lappend sources $word
  }
}
foreach key {resets boxes defines} {
  if {![info exists setting($key)]} {
    set setting($key) {}
  }
}
set top $setting(top)
set out $setting(out)
file mkdir $out

set_thread_count 4

# slow corner, RVT first for the units, macros last
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $setting(libs)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $setting(libs)/$macro.lib
}

# Every flop needs a scan twin for the swap after the floorplan: DFFHQN has SDFH, but DFFHQx4 (Q
# only), the falling-edge and the set/reset flops have none. Latches and scan cells belong to the
# layout, the clock gates to the RTL, and the small drives follow the platform's list.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# sources
set read_options {}
foreach box $setting(boxes) {
  lappend read_options -blackbox $box
}
foreach define $setting(defines) {
  lappend read_options -define $define
}
read_rtl -top $top {*}$read_options $sources
if {[llength $setting(resets)]} {
  set_reset_inputs $setting(resets)
}

# registers one to one with the RTL, in the same polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $setting(sdc)

# Synthesis aims at a late derate 5% above the layout's, to leave room for what placement loses.
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# counts and Vt mix
array set count {RVT 0 LVT 0 SLVT 0 macros 0}
array set area {RVT 0 LVT 0 SLVT 0 macros 0}
set flops 0
set cells [get_cells *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  switch -regexp -- $master {
    {_ASAP7_75t_R$} { set vt RVT }
    {_ASAP7_75t_L$} { set vt LVT }
    {_ASAP7_75t_SL$} { set vt SLVT }
    default { set vt macros }
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  incr count($vt)
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area($vt) [expr {$area($vt) + $cell_area}]
  }
}
set total [llength $cells]
set report [open $out/counts.txt w]
puts $report "cells $total"
puts $report "flops $flops"
puts $report [format "area_um2 %.1f" [expr {$area(RVT) + $area(LVT) + $area(SLVT) + $area(macros)}]]
foreach vt {RVT LVT SLVT macros} {
  puts $report [format "%s %d cells, %.1f%%, %.1f um2" $vt $count($vt) [expr {100.0 * $count($vt) / $total}] $area($vt)]
}
close $report
