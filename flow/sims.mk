SIMS := $(BUILD)/sims$(SIZE_SUFFIX)
SIMS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SIMS_VTS ?= R L
SIMS_CELL_SOURCES = $(wildcard $(SIMS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(SIMS_PLATFORM)/verilog/stdcell/empty.v
SIMS_MACROS := macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v macros/fakeram7_256x32.v

.PHONY: reset-x reset-x-synth reset-x-cut scan-shift-top scan-shift-top-cut reset-x-eco scan-shift-top-eco

# zero-delay cell models for the netlists and the clock gates of the RTL
$(SIMS)/cells.stamp: flow/scan/scan_shift.py
	@$(PYTHON) flow/scan/scan_shift.py --models-only --work $(SIMS) --cells $(SIMS_CELL_SOURCES) --flavours "$(SIMS_VTS)"
	@touch $@

# reset from unknown registers: $(1) run folder, $(2) design files. A four-slot level's define goes to
# the simulator as -D words, and its runs lie in a folder of their own.
RESET_X := $(SIMS)/reset_x$(if $(SLOTS_DEFINES),_$(TOP_LEVEL))
RESET_X_RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("signoff/designs/$(TOP_LEVEL).json"))["files"])')
RESET_X_DEFINES := $(addprefix -D,$(SLOTS_DEFINES))

define reset-x-run
	@rm -rf $(RESET_X)/$(1) && mkdir -p $(RESET_X)/$(1)
	@cp $(SIMS)/cells/cells.f $(RESET_X)/$(1)/files.f
	$(if $(RESET_X_DEFINES),@printf '%s\n' $(RESET_X_DEFINES) >> $(RESET_X)/$(1)/files.f)
	@for file in $(SIMS_MACROS) $(2) tb/reset_x_tb.sv; do realpath $$file; done >> $(RESET_X)/$(1)/files.f
	@cd $(RESET_X)/$(1) && $(SIM_FILELIST) files.f reset_x_tb > sim.log 2>&1; echo $$? > status
endef

reset_x_report = grep -m 1 "release of rst_n, unknown" $(RESET_X)/$(1)/sim.log; grep -m 1 "release of l2_rst_n, unknown" $(RESET_X)/$(1)/sim.log; \
  grep "^reset_x: [^c]" $(RESET_X)/$(1)/sim.log; grep "^RESET X" $(RESET_X)/$(1)/sim.log; \
  echo "reset $(1): simulation exit $$(cat $(RESET_X)/$(1)/status)"

define reset-x-pass
	@$(reset_x_report)
	@test "$$(cat $(RESET_X)/$(1)/status)" = 0 && grep -q "^RESET X PASS$$" $(RESET_X)/$(1)/sim.log
endef

reset-x: $(SIMS)/cells.stamp
	$(call reset-x-run,rtl,$(RESET_X_RTL))
	$(call reset-x-pass,rtl)

# the synthesized top with the synthesized slice
reset-x-synth: $(SIMS)/cells.stamp $(SYNTH_TOP_OUT)/synth.v $(SYNTH_SLICE_OUT)/synth.v
	$(call reset-x-run,synth,rtl/oitc_pkg.sv $(SYNTH_SLICE_OUT)/synth.v $(SYNTH_TOP_OUT)/synth.v)
	$(call reset-x-pass,synth)

# The link buffers' skid flag with its reset term taken out leaves frag_ready unknown once the header
# clear ends: the run has to fail on the four frag_ready outputs.
RESET_X_CUT_FILE := rtl/oitc_link_buffer.sv
RESET_X_CUT_LINE := skid_valid <= 1'b0;
RESET_X_CUT_ERROR := clk cycle [0-9]* after the release of rst_n, unknown: frag0_ready frag1_ready frag2_ready frag3_ready$$
reset-x-cut: $(SIMS)/cells.stamp
	@mkdir -p $(RESET_X)/cut_rtl
	@grep -v "^ *$(RESET_X_CUT_LINE)$$" $(RESET_X_CUT_FILE) > $(RESET_X)/cut_rtl/$(notdir $(RESET_X_CUT_FILE))
	@test $$(diff $(RESET_X_CUT_FILE) $(RESET_X)/cut_rtl/$(notdir $(RESET_X_CUT_FILE)) | grep -c "^<") = 1 \
	  || { echo "reset cut: '$(RESET_X_CUT_LINE)' is not one line of $(RESET_X_CUT_FILE)"; exit 1; }
	$(call reset-x-run,cut,$(patsubst $(RESET_X_CUT_FILE),$(RESET_X)/cut_rtl/$(notdir $(RESET_X_CUT_FILE)),$(RESET_X_RTL)))
	@$(call reset_x_report,cut)
	@test "$$(cat $(RESET_X)/cut/status)" != 0 && grep -q "^RESET X FAIL$$" $(RESET_X)/cut/sim.log \
	  && grep -q "$(RESET_X_CUT_ERROR)" $(RESET_X)/cut/sim.log \
	  || { echo "reset cut: the run did not fail on the four frag_ready outputs"; exit 1; }

# Scan shift of the routed top with the routed slices. Shift mode runs both clocks at 10 ns; l2_clk
# lags clk by 2 ns here, so that a chain that skipped the lockup latch would lose a bit at the
# crossing into the l2_clk segment.
SCAN_SHIFT_TOP := $(SIMS)/scan_shift_top
top_scan_shift = $(PYTHON) flow/scan/scan_shift.py --netlist $(TOP_VIEWS)/oitc_top.v --top oitc_top \
  --chains $(TOP_SCAN_REPORT) --block-netlist $(SLICE_FINAL)/$(SLICE_TOP).v --block-chains $(TOP_SLICE_CHAINS) \
  --cells $(SIMS_CELL_SOURCES) --flavours "$(SIMS_VTS)" $(addprefix --macro-model ,$(SIMS_MACROS)) \
  --clock clk --clock l2_clk:2 --tie rst_n=1 --tie l2_rst_n=1 --sim "$(SIM_FILELIST)"

scan-shift-top: $(TOP_VIEWS)/oitc_top.spef $(SLICE_FINAL)/final.odb
	$(top_scan_shift) --work $(SCAN_SHIFT_TOP)/good

# the same check with chain 3 cut, which must fail on that chain alone
scan-shift-top-cut: $(TOP_VIEWS)/oitc_top.spef $(SLICE_FINAL)/final.odb
	@mkdir -p $(SCAN_SHIFT_TOP)
	@$(top_scan_shift) --work $(SCAN_SHIFT_TOP)/cut --cut 3 > $(SCAN_SHIFT_TOP)/cut.log 2>&1; \
	  status=$$?; cat $(SCAN_SHIFT_TOP)/cut.log; \
	  test $$status -ne 0 && grep -q "^chain 3: .*: FAIL$$" $(SCAN_SHIFT_TOP)/cut.log \
	  && grep -q "^scan shift: 7 of 8 chains pass$$" $(SCAN_SHIFT_TOP)/cut.log \
	  || { echo "scan shift cut: the run did not fail on chain 3 alone"; exit 1; }

# the decal revision: its RTL, and the base top with the revision's routed slices
reset-x-eco: $(SIMS)/cells.stamp $(ECO_SOURCE)/patched
	$(call reset-x-run,eco,$(RESET_X_RTL:rtl/%=$(ECO_RTL)/%))
	$(call reset-x-pass,eco)

scan-shift-top-eco: $(TOP_VIEWS)/oitc_top.spef $(ECO_FINAL)/final.odb $(ECO_FINAL)/scan_chains.txt $(TOP_ECO_SCAN_REPORT)
	$(subst $(SLICE_FINAL)/,$(ECO_FINAL)/,$(subst --chains $(TOP_SCAN_REPORT),--chains $(TOP_ECO_SCAN_REPORT),$(subst --block-chains $(TOP_SLICE_CHAINS),--block-chains $(ECO_FINAL)/scan_chains.txt,$(top_scan_shift)))) \
	  --work $(SCAN_SHIFT_TOP)/eco
