# Revision e02b3fb against its parent, as sequential miters of the two RTL versions. This file uses
# the revision's variables and the altered parent's rule of flow/loop.mk, so it is included after it.
REVISION := $(BUILD)/revision
REVISION_BUDGET := 2400
REVISION_MACROS := $(wildcard macros/*.v)
REVISION_SCRIPTS := $(wildcard flow/revision/*.py flow/revision/*.tcl flow/revision/*.v)
REVISION_LANE_RTL := rtl/oitc_pkg.sv rtl/oitc_clock_gate.sv rtl/oitc_rf64.sv rtl/oitc_lane_merge.sv rtl/oitc_lane.sv
REVISION_SLICE_RTL := $(SYNTH_SLICE_RTL)

# The lane is reset for one cycle. The slice is reset for two, because its reset passes a register
# before it reaches the lanes, and is compared in functional mode.
REVISION_LANE := --top oitc_lane --sources "$(REVISION_LANE_RTL)" --reset-cycles 1
REVISION_SLICE := --top oitc_slice --sources "$(REVISION_SLICE_RTL)" --reset-cycles 2 --tie scan_en=0

# From any power-up state the slice is compared at its ports as a user reads them, each data output
# only while its valid is high. The revision's stage registers start as the encoding of the parent's.
# Two reset cycles give the most start states that still let the reset reach every reset register,
# and a longer reset starts from a subset of them.
REVISION_SLICE_POWER_UP := $(REVISION_SLICE) --start power-up --map-start old --qualify drain_data=drain_valid \
  --qualify drain_last=drain_valid --qualify free_slot=free_valid

.PHONY: revision revision-lane revision-lane-bad revision-slice revision-slice-bad revision-slice-cut \
  revision-slice-cut-bad revision-slice-power-up revision-slice-power-up-bad

revision: revision-lane revision-lane-bad revision-slice revision-slice-bad revision-slice-cut revision-slice-cut-bad \
  revision-slice-power-up revision-slice-power-up-bad

# each side is the current RTL with the three files of its own commit
define revision-copy
$(REVISION)/$(1)/rtl.stamp: $(wildcard rtl/*.sv)
	rm -rf $(REVISION)/$(1) && mkdir -p $(REVISION)/$(1)
	cp -r rtl $(REVISION)/$(1)/rtl
	for file in $(LOOP_REVISION_FILES); do \
	  git show $(call loop_revision_commit,$(1)):$$$$file > $(REVISION)/$(1)/$$$$file || exit 1; done
	touch $$@
endef

$(foreach side,$(LOOP_REVISION_SIDES),$(eval $(call revision-copy,$(side))))
$(eval $(call loop-revision-altered,$(REVISION)/old,$(REVISION)/bad))

# The parent's slice with the drain capture taken on every beat, which the slice proof must find
# different with the lanes cut out, where the altered lane line is out of its reach.
REVISION_CAPTURE_LINE := .capture         (valid6 && type6 == BEAT_DRAIN),
$(REVISION)/bad_capture/rtl.stamp: $(REVISION)/old/rtl.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(REVISION)/old/rtl $(@D)/rtl
	sed -i "s/^\( *\)$(REVISION_CAPTURE_LINE)$$/\1.capture         (valid6),/" $(@D)/rtl/oitc_slice.sv
	test $$(diff $(REVISION)/old/rtl/oitc_slice.sv $(@D)/rtl/oitc_slice.sv | grep -c "^<") = 1 \
	  || { echo "revision: the capture line is not one line of the parent's rtl/oitc_slice.sv"; exit 1; }
	touch $@

# $(1) the proof's folder, $(2) its settings, $(3) the parent's folder, $(4) the exit code required
# (0 equivalent, 1 not equivalent), $(5) further prerequisites. An undecided proof, a time-out or a
# setup fault fails the target either way.
define revision-proof
$(REVISION)/$(1)/passed: $(REVISION)/$(3)/rtl.stamp $(REVISION)/new/rtl.stamp $(REVISION_SCRIPTS) $(REVISION_MACROS) $(5)
	@rm -f $$@ && mkdir -p $(REVISION)/$(1)
	@echo "revision: $(1), $(3) against $(LOOP_REVISION)"
	@$(PYTHON) flow/revision/prove.py $(2) --old $(REVISION)/$(3) --new $(REVISION)/new --macros "$(REVISION_MACROS)" \
	  --work $(REVISION)/$(1) --budget $(REVISION_BUDGET) > $(REVISION)/$(1)/prove.log 2>&1; \
	  status=$$$$?; cat $(REVISION)/$(1)/prove.log; echo "revision: exit $$$$status"; \
	  test $$$$status = $(4) || { echo "revision: $(1) needs exit $(4)"; exit 1; }
	@touch $$@
endef

$(eval $(call revision-proof,lane,$(REVISION_LANE),old,0))
$(eval $(call revision-proof,lane_bad,$(REVISION_LANE),bad,1))
$(eval $(call revision-proof,slice,$(REVISION_SLICE),old,0))
$(eval $(call revision-proof,slice_bad,$(REVISION_SLICE),bad,1))

# The shorter slice proof cuts the lanes out and rests on the lane proof, which must pass first.
$(eval $(call revision-proof,slice_cut,$(REVISION_SLICE) --cut oitc_lane,old,0,$(REVISION)/lane/passed))
$(eval $(call revision-proof,slice_cut_bad,$(REVISION_SLICE) --cut oitc_lane,bad_capture,1))

$(eval $(call revision-proof,slice_power_up,$(REVISION_SLICE_POWER_UP),old,0))
$(eval $(call revision-proof,slice_power_up_bad,$(REVISION_SLICE_POWER_UP),bad,1))

revision-lane: $(REVISION)/lane/passed
revision-lane-bad: $(REVISION)/lane_bad/passed
revision-slice: $(REVISION)/slice/passed
revision-slice-bad: $(REVISION)/slice_bad/passed
revision-slice-cut: $(REVISION)/slice_cut/passed
revision-slice-cut-bad: $(REVISION)/slice_cut_bad/passed
revision-slice-power-up: $(REVISION)/slice_power_up/passed
revision-slice-power-up-bad: $(REVISION)/slice_power_up_bad/passed
