source flow/top/common.tcl
read_lefs
read_def $::env(TOP_PICTURE_DEF)

# offscreen the view has no size, so the die is named as the area
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Nets/Power" visible $::env(TOP_PICTURE_SUPPLY)
gui::set_display_controls "Nets/Ground" visible $::env(TOP_PICTURE_SUPPLY)
save_image -area $area -width $::env(TOP_PICTURE_WIDTH) $::env(TOP_PICTURE)
