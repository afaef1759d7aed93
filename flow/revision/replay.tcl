yosys read_rtlil $::env(REVISION_LOWERED)
yosys sim -clock clk -r $::env(REVISION_TRACE) -map $::env(REVISION_MAP) -vcd $::env(REVISION_VCD) -q miter
