ECO_TOP := $(SLICE_TOP)
ECO_BASE := $(BUILD)/$(SLICE_LEVEL)/final
ECO_OUT := $(BUILD)/$(SLICE_ECO_LEVEL)
ECO_WORK := $(BUILD)/eco$(SIZE_SUFFIX)/work

# synthesis of the patched RTL with the slice's own settings
SYNTH_ECO_RTL := $(SYNTH_SLICE_RTL:rtl/%=$(ECO_RTL)/%)
SYNTH_ECO_OUT := $(ECO_OUT)/synth
SYNTH_ECO_SDC := $(SYNTH_SLICE_SDC)
SYNTH_ECO_SETTINGS := $(subst out=$(SYNTH_SLICE_OUT),out=$(SYNTH_ECO_OUT),$(SYNTH_SLICE_SETTINGS))

$(SYNTH_ECO_OUT)/inputs.stamp: $(ECO_SOURCE)/patched
$(eval $(call synthesis,SYNTH_ECO))

.PHONY: synth-eco
synth-eco: $(SYNTH_ECO_OUT)/synth.v

# functional patch of the routed base, checked on random words before any layout step
ECO_PATCH := $(ECO_OUT)/patch
ECO_NEIGHBOUR := mode[0]$$_SDFFE_PP0P_
# flip: the inverted direction with one XOR a select; equality: the run 1 patch on the bypass compare
ECO_METHOD := flip
ECO_PATCH_FILES := flow/eco/patch.py flow/eco/flip.py flow/eco/netlist.py $(SYNTH_ECO_OUT)/synth.v \
  $(ECO_BASE)/$(ECO_TOP).v $(ECO_BASE)/final.def

$(ECO_PATCH)/patch.stamp: $(SYNTH_ECO_OUT)/synth.v FORCE
	@$(STAMP) $@ --text '$(ECO_METHOD) $(ECO_NEIGHBOUR) $(SLICE_SCAN_FROM) $(SLICE_SCAN_TO)$(if $(filter 4,$(SLOTS)), slots 4)' $(ECO_PATCH_FILES)

$(ECO_PATCH)/patch.txt: $(ECO_PATCH)/patch.stamp | $(SYNTH_LIBS)
	@echo "eco: patch"
	@$(PYTHON) flow/eco/patch.py --method $(ECO_METHOD) --slots $(SLOTS) --new $(SYNTH_ECO_OUT)/synth.v --base $(ECO_BASE)/$(ECO_TOP).v \
	  --def $(ECO_BASE)/final.def --top $(ECO_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --neighbour '$(ECO_NEIGHBOUR)' --hold scan_en=0 --drop-output scan_out \
	  --scan-from '$(SLICE_SCAN_FROM)' --scan-to '$(SLICE_SCAN_TO)' \
	  --chain-cells '$(SLICE_BUFFER_CELLS)|$(SLICE_INVERTER_CELLS)' --inverter-cells '$(SLICE_INVERTER_CELLS)' \
	  --out $@.partial --summary $(ECO_PATCH)/summary.txt > $(ECO_PATCH)/patch.log 2>&1 \
	  || { tail -5 $(ECO_PATCH)/patch.log; exit 1; }
	@mv $@.partial $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/patch.txt

# the patch on the routed base: new cells placed with every other cell locked, then routed incrementally
ECO_ROUTE := $(ECO_OUT)/route
ECO_FINAL := $(ECO_OUT)/final
ECO_VIEWS := $(ECO_OUT)/views
# fillers are taken out only this far around a new cell, in um
ECO_FILL_WINDOW := 6

$(ECO_ROUTE)/eco_route.stamp: $(ECO_PATCH)/patch.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text '$(slice_settings) $(ECO_FILL_WINDOW)' flow/eco/route.tcl flow/slice/corners.tcl \
	  flow/slice/common.tcl $(ECO_PATCH)/patch.txt $(ECO_BASE)/final.odb

$(ECO_ROUTE)/eco_route.odb: $(ECO_ROUTE)/eco_route.stamp
	$(slice-tools)
	@echo "eco: place and route"
	@ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_PATCH_FILE=$(ECO_PATCH)/patch.txt ECO_STAGE_OUT=$(ECO_ROUTE)/eco_route \
	ECO_FILL_WINDOW=$(ECO_FILL_WINDOW) $(slice_run) flow/eco/route.tcl > $(ECO_ROUTE)/eco_route.log 2>&1 \
	  || { tail -5 $(ECO_ROUTE)/eco_route.log; exit 1; }

# final database, netlist, parasitics, GDS and views by the base's own scripts
$(eval $(call slice-stage,$(ECO_FINAL),final,finish,$(ECO_ROUTE)/eco_route,flow/slice/corners.tcl))

$(ECO_FINAL)/gds.stamp: $(ECO_FINAL)/final.stamp FORCE
	$(call slice-stamp,flow/slice/gds.py $(ECO_FINAL)/final.stamp)

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/gds.stamp $(ECO_FINAL)/final.odb
	$(slice-tools)
	@echo "eco: gds"
	@$(PYTHON) flow/slice/gds.py --def $(ECO_FINAL)/final.def $(addprefix --lef ,$(SLICE_LEFS)) \
	  $(addprefix --gds ,$(SLICE_GDS_FILES)) --technology $(SLICE_KLAYOUT_TECH) --top $(SLICE_TOP) \
	  --allow-empty '$(SLICE_GDS_ALLOW_EMPTY)' --out $@.partial > $(ECO_FINAL)/gds.log 2>&1 \
	  || { tail -5 $(ECO_FINAL)/gds.log; exit 1; }
	@mv $@.partial $@

$(ECO_VIEWS)/views.stamp: $(ECO_FINAL)/final.stamp FORCE
	@mkdir -p $(@D)
	$(call slice-stamp,flow/slice/views.tcl flow/slice/corners.tcl $(ECO_FINAL)/final.stamp)

# each view in a session of its own, one after the other
$(ECO_VIEWS)/$(SLICE_TOP).%: $(ECO_VIEWS)/views.stamp $(ECO_FINAL)/final.odb
	$(slice-tools)
	@echo "eco: view $*"
	@SLICE_VIEW=$(basename $*) SLICE_FINAL_DB=$(ECO_FINAL)/final SLICE_VIEW_FOLDER=$(ECO_VIEWS) \
	  $(slice_run) flow/slice/views.tcl > $(ECO_VIEWS)/$*.log 2>&1 || { tail -5 $(ECO_VIEWS)/$*.log; exit 1; }

ECO_VIEW_FILES := $(ECO_VIEWS)/$(SLICE_TOP).lef $(foreach corner,ss tt ff,$(ECO_VIEWS)/$(SLICE_TOP).$(corner).lib)

.PHONY: eco-route eco-final eco-views slice-eco
eco-route: $(ECO_ROUTE)/eco_route.odb
eco-final: $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.gds
eco-views: $(ECO_VIEW_FILES)
# the chain report joins the views, since the top's chain report and the own checks read it
slice-eco: eco-final eco-views $(ECO_FINAL)/scan_chains.txt

# equivalence of the netlist written from the ECO database with the patched RTL, in functional mode
EQUIV_ECO_OUT := $(ECO_OUT)/equiv
EQUIV_ECO_NETLIST := $(ECO_FINAL)/$(SLICE_TOP).v
EQUIV_ECO_SETTINGS := top=$(SLICE_TOP) hints=$(SYNTH_ECO_OUT)/hints libs=$(SYNTH_LIB) clocks=clk resets=rst_n \
  reset_cycles=3 netlist=$(EQUIV_ECO_NETLIST) work=$(EQUIV_ECO_OUT) constants=scan_en:0 remove_outputs=scan_out$(SYNTH_DEFINES)

$(EQUIV_ECO_OUT)/inputs.stamp: $(EQUIV_ECO_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(EQUIV) $(EQUIV_ECO_SETTINGS)" $(SYNTH_ECO_RTL) $(EQUIV_ECO_NETLIST) $(SYNTH_ECO_OUT)/hints $(EQUIV_INPUTS)

$(EQUIV_ECO_OUT)/passed: $(EQUIV_ECO_OUT)/inputs.stamp | $(SYNTH_LIBS)
	rm -f $@
	$(EQUIV) $(EQUIV_ECO_SETTINGS) $(SYNTH_ECO_RTL) > $(EQUIV_ECO_OUT)/equiv.log 2>&1 || { tail -5 $(EQUIV_ECO_OUT)/equiv.log; exit 1; }
	tail -1 $(EQUIV_ECO_OUT)/equiv.log
	touch $@

.PHONY: equiv-eco
equiv-eco: $(EQUIV_ECO_OUT)/passed

# the same job on the routed base, which lacks the revision and must fail
EQUIV_ECO_BAD_OUT := $(ECO_WORK)/equiv_base
EQUIV_ECO_BAD_SETTINGS := $(subst netlist=$(EQUIV_ECO_NETLIST),netlist=$(ECO_BASE)/$(SLICE_TOP).v,$(subst \
  work=$(EQUIV_ECO_OUT),work=$(EQUIV_ECO_BAD_OUT),$(EQUIV_ECO_SETTINGS)))

.PHONY: equiv-eco-bad
equiv-eco-bad: | $(SYNTH_LIBS)
	@mkdir -p $(EQUIV_ECO_BAD_OUT)
	! $(EQUIV) $(EQUIV_ECO_BAD_SETTINGS) $(SYNTH_ECO_RTL) > $(EQUIV_ECO_BAD_OUT)/equiv.log 2>&1
	grep -q "^equiv: $(SLICE_TOP): not equivalent (exit 1)" $(EQUIV_ECO_BAD_OUT)/equiv.log
	tail -1 $(EQUIV_ECO_BAD_OUT)/equiv.log

# report: the layout against the base, the chains and the loop's slack on the extracted ECO layout
ECO_REPORT := $(ECO_OUT)/report
ECO_REGISTER := mode[1]$$_SDFFE_PP0P_
ECO_LANES := 4
eco_timing = ECO_TIMING_DB=$(1) ECO_TIMING_REPORT=$(2).rpt ECO_TIMING_SLACKS=$(2).txt ECO_LANES=$(ECO_LANES) \
  ECO_SCAN_REGISTER='$(ECO_REGISTER)' $(slice_run) flow/eco/loop_timing.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(ECO_REPORT)/loop.txt: $(ECO_FINAL)/final.odb flow/eco/loop_timing.tcl
	@mkdir -p $(@D)
	@echo "eco: loop timing"
	@$(call eco_timing,$(ECO_FINAL)/final,$(ECO_REPORT)/loop)

$(ECO_REPORT)/report.txt: $(ECO_REPORT)/loop.txt $(ECO_FINAL)/final.odb flow/eco/report.py | $(SYNTH_LIBS)
	$(PYTHON) flow/eco/report.py --base-def $(ECO_BASE)/final.def --def $(ECO_FINAL)/final.def \
	  --base-netlist $(ECO_BASE)/$(SLICE_TOP).v --netlist $(ECO_FINAL)/$(SLICE_TOP).v --top $(SLICE_TOP) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --physical '^(FILLER|TAPCELL)' --register '$(ECO_REGISTER)' \
	  --neighbour '$(ECO_NEIGHBOUR)' --chain-cells '$(SLICE_BUFFER_CELLS)|$(SLICE_INVERTER_CELLS)' \
	  --loop $< --patch-summary $(ECO_PATCH)/summary.txt --out $@.partial
	@mv $@.partial $@
	$(PYTHON) flow/eco/loop_check.py $< --lanes $(ECO_LANES)

# the slack check on the same layout timed at 70% of the clock period, which it must fail
ECO_CUT_SDC := $(ECO_WORK)/func_cut.sdc

.PHONY: eco-report eco-loop-check-cut
eco-report: $(ECO_REPORT)/report.txt

eco-loop-check-cut: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_WORK)
	sed -E 's/^(create_clock .*-period )1111 /\1778 /' $(SLICE_SDC) > $(ECO_CUT_SDC)
	grep -q 'period 778 ' $(ECO_CUT_SDC)
	@SLICE_SDC=$(ECO_CUT_SDC) $(call eco_timing,$(ECO_FINAL)/final,$(ECO_WORK)/loop_cut)
	! $(PYTHON) flow/eco/loop_check.py $(ECO_WORK)/loop_cut.txt --lanes $(ECO_LANES)

# stitching report of the ECO slice: the base's chains with the new register behind its neighbour
$(ECO_FINAL)/scan_chains.txt: $(SLICE_CHAINS) $(ECO_FINAL)/final.odb flow/eco/chains.py
	$(PYTHON) flow/eco/chains.py --chains $< --neighbour '$(ECO_NEIGHBOUR)' \
	  --register '$(ECO_REGISTER)' --out $@.partial
	@mv $@.partial $@

# scan shift of the ECO netlist through every chain, and with chain 3 cut, which must fail on that chain alone
ECO_SCAN_SHIFT := $(ECO_OUT)/scan_shift
eco_scan_shift = $(subst --chains $(SLICE_CHAINS),--chains $(ECO_FINAL)/scan_chains.txt,$(subst \
  --netlist $(SLICE_FINAL)/,--netlist $(ECO_FINAL)/,$(slice_scan_shift)))

.PHONY: scan-shift-slice-eco scan-shift-slice-eco-cut
scan-shift-slice-eco: $(ECO_FINAL)/scan_chains.txt
	$(eco_scan_shift) --work $(ECO_SCAN_SHIFT)/good

scan-shift-slice-eco-cut: $(ECO_FINAL)/scan_chains.txt
	@mkdir -p $(ECO_SCAN_SHIFT)
	@$(eco_scan_shift) --work $(ECO_SCAN_SHIFT)/cut --cut 3 > $(ECO_SCAN_SHIFT)/cut.log 2>&1; \
	  status=$$?; cat $(ECO_SCAN_SHIFT)/cut.log; \
	  test $$status -ne 0 && grep -q "^chain 3: .*: FAIL$$" $(ECO_SCAN_SHIFT)/cut.log \
	  && grep -q "^scan shift: 7 of 8 chains pass$$" $(ECO_SCAN_SHIFT)/cut.log \
	  || { echo "scan shift cut: the run did not fail on chain 3 alone"; exit 1; }
