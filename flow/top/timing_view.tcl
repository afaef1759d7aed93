source flow/top/common.tcl
set ::clock_tree_built 1
set ::timing_view 1
set folder $::env(TOP_VIEWS_DIR)
set corner $::env(TOP_VIEW_CORNER)

read_lefs
foreach lib $::env(TOP_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_STAGE_IN)

# The parent adds its own driving cells, and a view that counted these would carry one more cell delay
# in every arc from an input.
set handle [open $::env(TOP_SDC)]
set lines [split [read $handle] \n]
close $handle
set sdc [file join $folder oitc_top.$corner.view.sdc]
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
read_sdc $sdc

read_spef [file join $folder oitc_top.spef]
write_timing_model -library_name oitc_top_$corner [file join $folder oitc_top.$corner.lib]
