# The top's own timing, with each slice as its timing view, picks the register that its port delays
# refer to. The flat session takes the same register, so that the port budgets are judged against the
# reference that the top signs off with, and not against the mean of a design that holds the slices'
# registers too.
set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(FLAT_SLICE_VIEW)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design oitc_top
if {[get_property [get_cells u_slice0] is_hierarchical]} {
  error "port reference: u_slice0 is linked as a netlist, not as the slice's timing view"
}

read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)

set handle [open $::env(FLAT_REFERENCES) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set options [at_mean_arrival $name]
  set index [lsearch -exact $options -reference_pin]
  if {$index < 0} {
    error "port reference: no register found at the mean arrival of $name"
  }
  puts $handle "$name [get_full_name [lindex $options $index+1]]"
}
close $handle
