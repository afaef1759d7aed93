set sources $::env(REVISION_SOURCES)
set macros $::env(REVISION_MACROS)
set top $::env(REVISION_TOP)

# macros, the clock gate cell and the modules cut out as black boxes
set blackboxes {}
foreach file $macros {
  lappend blackboxes --blackboxed-module [file rootname [file tail $file]]
}
foreach module $::env(REVISION_CUT) {
  lappend blackboxes --blackboxed-module $module
}
yosys read_slang --top $top {*}$blackboxes $::env(REVISION_CELLS) {*}$macros {*}$sources

yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_clean
yosys rename $top side
yosys write_json $::env(REVISION_OUT)
