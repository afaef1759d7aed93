# Stages rerun when the content of their inputs changes, never for a date alone: each rule depends on
# a stamp that flow/stamp.py rewrites only when the hash of the inputs and settings differs.
STAMP := python3 flow/stamp.py

.PHONY: FORCE synth synth-slice synth-top equiv-slice equiv-slice-place
FORCE:

synth: synth-slice synth-top

# slow-corner Liberty, unpacked for the run
FLOW_HOME ?= /opt/orfs/flow
SYNTH_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB := $(BUILD)/synth/lib
SYNTH_LIB_NAMES := $(foreach vt,RVT LVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123) \
  fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
SYNTH_LIBS := $(SYNTH_LIB_NAMES:%=$(SYNTH_LIB)/%.lib)

.PHONY: synth-libs
synth-libs: $(SYNTH_LIBS)

$(SYNTH_LIB)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(SYNTH_KIT_LIB)/$*.lib.gz ]; then gunzip -c $(SYNTH_KIT_LIB)/$*.lib.gz > $@.partial; else cp $(SYNTH_KIT_LIB)/$*.lib $@.partial; fi
	mv $@.partial $@

# one level from its prefix: _OUT folder, _SDC, _RTL and the script's _SETTINGS
define synthesis
$$($(1)_OUT)/inputs.stamp: FORCE
	@$$(STAMP) $$@ --text "$$(SYNTH) $$($(1)_SETTINGS)$$(if $$(SLICE_PORT_BUDGETS), budgets $$(SLICE_PORT_BUDGETS))" \
	  $$($(1)_RTL) $$($(1)_SDC) $$(SYNTH_INPUTS)

$$($(1)_OUT)/synth.v: $$($(1)_OUT)/inputs.stamp | $$(SYNTH_LIBS)
	rm -f $$@
	$$(SYNTH) $$($(1)_SETTINGS) $$($(1)_RTL) > $$($(1)_OUT)/synth.log 2>&1 || { tail -20 $$($(1)_OUT)/synth.log; exit 1; }
	cp $$($(1)_SDC) $$($(1)_OUT)/synth.sdc
	cat $$($(1)_OUT)/counts.txt
endef

# the four-slot levels' size, a word only where it is set
SYNTH_DEFINES := $(if $(SLOTS_DEFINES), defines=$(SLOTS_DEFINES))

# slice, flat
SYNTH_SLICE_OWN_RTL := rtl/oitc_rf64.sv $(sort $(wildcard rtl/oitc_slice*.sv rtl/oitc_lane*.sv))
SYNTH_SLICE_RTL := rtl/oitc_pkg.sv rtl/oitc_clock_gate.sv rtl/oitc_sync.sv $(SYNTH_SLICE_OWN_RTL)
SYNTH_SLICE_OUT := $(BUILD)/$(SLICE_LEVEL)/synth
SYNTH_SLICE_SDC := constraints/oitc_slice/func.sdc
SYNTH_SLICE_SETTINGS := top=oitc_slice out=$(SYNTH_SLICE_OUT) libs=$(SYNTH_LIB) sdc=$(SYNTH_SLICE_SDC) resets=rst_n$(SYNTH_DEFINES)

synth-slice: $(SYNTH_SLICE_OUT)/synth.v
$(eval $(call synthesis,SYNTH_SLICE))

# top, with the four slices as black boxes
SYNTH_TOP_RTL := rtl/oitc_pkg.sv $(filter-out rtl/oitc_pkg.sv $(SYNTH_SLICE_OWN_RTL),$(sort $(wildcard rtl/*.sv))) rtl/oitc_slice.sv
SYNTH_TOP_OUT := $(BUILD)/$(TOP_LEVEL)/synth
SYNTH_TOP_SDC := constraints/oitc_top/func.sdc
SYNTH_TOP_SETTINGS := top=oitc_top out=$(SYNTH_TOP_OUT) libs=$(SYNTH_LIB) sdc=$(SYNTH_TOP_SDC) \
  resets=rst_n,l2_rst_n boxes=oitc_slice$(SYNTH_DEFINES)

synth-top: $(SYNTH_TOP_OUT)/synth.v
$(eval $(call synthesis,SYNTH_TOP))

# equivalence of a slice netlist with its RTL, from the prefix: _OUT folder, _NETLIST and the _SETTINGS
# The local reset register needs two edges of rst_n before the slice is in its reset state.
EQUIV_SLICE_COMMON := top=oitc_slice hints=$(SYNTH_SLICE_OUT)/hints libs=$(SYNTH_LIB) clocks=clk resets=rst_n reset_cycles=3$(SYNTH_DEFINES)

define equivalence
$$($(1)_OUT)/inputs.stamp: $$($(1)_NETLIST) FORCE
	@$$(STAMP) $$@ --text "$$(EQUIV) $$($(1)_SETTINGS)" $$(SYNTH_SLICE_RTL) $$($(1)_NETLIST) $$(SYNTH_SLICE_OUT)/hints $$(EQUIV_INPUTS)

$$($(1)_OUT)/passed: $$($(1)_OUT)/inputs.stamp | $$(SYNTH_LIBS)
	rm -f $$@
	$$(EQUIV) $$($(1)_SETTINGS) $$(SYNTH_SLICE_RTL)
	touch $$@
endef

# synthesized
EQUIV_SLICE_NETLIST := $(SYNTH_SLICE_OUT)/synth.v
EQUIV_SLICE_OUT := $(BUILD)/$(SLICE_LEVEL)/equiv
EQUIV_SLICE_SETTINGS := $(EQUIV_SLICE_COMMON) netlist=$(EQUIV_SLICE_NETLIST) work=$(EQUIV_SLICE_OUT)

equiv-slice: $(EQUIV_SLICE_OUT)/passed
$(eval $(call equivalence,EQUIV_SLICE))

# stitched and placed, in functional mode: scan_en held at 0 and scan_out compared on neither side
EQUIV_PLACE_NETLIST := $(BUILD)/$(SLICE_LEVEL)/place/global.v
EQUIV_PLACE_OUT := $(BUILD)/$(SLICE_LEVEL)/equiv_place
EQUIV_PLACE_SETTINGS := $(EQUIV_SLICE_COMMON) netlist=$(EQUIV_PLACE_NETLIST) work=$(EQUIV_PLACE_OUT) \
  constants=scan_en:0 remove_outputs=scan_out

equiv-slice-place: $(EQUIV_PLACE_OUT)/passed
$(eval $(call equivalence,EQUIV_PLACE))
