proc read_lefs {} {
  read_lef $::env(TOP_TECH_LEF)
  foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_views {} {
  read_lefs
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}

proc open_stage {} {
  read_views
  read_db $::env(TOP_STAGE_IN)
  read_sdc $::env(TOP_SDC)
  uplevel #0 source $::env(TOP_GEOMETRY)
}

proc save_stage {} {
  write_db $::env(TOP_STAGE_OUT).odb
  write_def $::env(TOP_STAGE_OUT).def
}
