source [file join [file dirname [info script]] corners.tcl]

# one session a view: with several corners loaded, every timing view would take the slow corner's
# clock to output. The constraints leave out their driving cell, which the top adds itself.
set view $::env(SLICE_VIEW)
set final $::env(SLICE_FINAL_DB)
set folder $::env(SLICE_VIEW_FOLDER)
set ::clock_tree_built 1
set ::timing_view 1

if {$view eq "lef"} {
  load_stage_at $final.odb {tt}
  write_abstract_lef $folder/$::env(SLICE_TOP).lef
} else {
  load_stage_at $final.odb [list $view]
  read_spef [file dirname $final]/$::env(SLICE_TOP).$view.spef
  write_timing_model -library_name $::env(SLICE_TOP)_$view $folder/$::env(SLICE_TOP).$view.lib
  # The slice's least port delays count from its registers' mean clock, which the view leaves out:
  # the top keeps its earliest inputs to them by this figure.
  set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_min_rise}]
  set handle [open $folder/$::env(SLICE_TOP).$view.clock w]
  puts $handle [format "register_clock_mean_ps %.1f registers %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  close $handle
}
