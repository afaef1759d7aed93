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
}
