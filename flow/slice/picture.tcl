foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_PICTURE_DEF)

set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Layers/M1 false
  Layers/M2 false
  Layers/M6 false
} {
  lappend options -display_option [list $control $value]
}
save_image {*}$options -resolution $::env(SLICE_PICTURE_RESOLUTION) $::env(SLICE_PICTURE)
