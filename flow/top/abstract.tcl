foreach lef $::env(TOP_SLICE_VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(TOP_SLICE_DB)
write_abstract_lef -bloat_occupied_layers $::env(TOP_ABSTRACT_LEF)
