yosys read_json $::env(REVISION_IN)
yosys hierarchy -top miter
yosys check -assert

# An unknown value of the RTL may differ between the sides and from cycle to cycle.
yosys setundef -anyseq

yosys dffunmap
yosys techmap
yosys opt -fast -nodffe -nosdff
yosys aigmap
yosys opt_clean
yosys stat

yosys write_aiger -map $::env(REVISION_MAP) $::env(REVISION_OUT)
yosys write_rtlil $::env(REVISION_LOWERED)
