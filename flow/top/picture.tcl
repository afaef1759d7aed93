source flow/top/common.tcl
read_lefs
read_def $::env(TOP_PICTURE_DEF)

# offscreen the view has no size, so the die is named as the area
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells are too small to be drawn at the die's scale, so a placed design is shown by its
# density map with the layers hidden.
if {$::env(TOP_PICTURE_VIEW) eq "density"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
# the routed top without its supply mesh, which covers everything else at this scale
if {$::env(TOP_PICTURE_VIEW) eq "layout"} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
save_image -area $area -width $::env(TOP_PICTURE_WIDTH) $::env(TOP_PICTURE)
