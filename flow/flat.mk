# Flat timing of the top with the four slices linked from their routed netlists, on the parasitics
# that each level's sign-off run extracted, so that the figure handed over is the one signed off.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_SDC_DIR := constraints/oitc_top
FLAT_SIGNOFF := $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(TOP_VIEWS)/oitc_top.v
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL)/$(SLICE_TOP).v
FLAT_TOP_LEVEL ?= oitc_top
FLAT_SLICE_LEVEL ?= oitc_slice
flat_spef = $(FLAT_SIGNOFF)/$(1)/parasitics/$(shell echo $(2) | tr a-z A-Z).spef
FLAT_PHYSICAL_CELLS = $(TOP_PHYSICAL_CELLS)

# the decal revision: the base top's layout with the revision's slices, each on its own sign-off
FLAT_ECO := $(BUILD)/flat_eco
FLAT_ECO_SLICE_NETLIST ?= $(BUILD)/$(SLICE_ECO_LEVEL)/final/$(SLICE_TOP).v
FLAT_ECO_TOP_LEVEL ?= oitc_top_eco
FLAT_ECO_SLICE_LEVEL ?= oitc_slice_eco

# each corner's views: the top's cells and SRAMs, then what the slice adds
FLAT_ss_LIBS = $(TOP_LIBS) $(filter-out $(TOP_LIBS),$(SLICE_SS_LIBS))
FLAT_ff_LIBS = $(TOP_FAST_LIBS) $(filter-out $(TOP_FAST_LIBS),$(SLICE_FF_LIBS))

# the slice's least port delays in ps (its constraints), which the boundary arrivals must keep
FLAT_LEAST_INPUT := 20
FLAT_LEAST_OUTPUT := -16
flat_summary = $(PYTHON) flow/flat/summary.py --least-input $(FLAT_LEAST_INPUT) --least-output $(FLAT_LEAST_OUTPUT)

# the run that must fail: the core clock at 70% of its period
FLAT_BAD := $(FLAT)/bad
FLAT_BAD_MODE := func
FLAT_BAD_CORNER := ss
FLAT_BAD_SCALE := 0.7

define flat-tools
	@test -n "$(PNR)" -a -n "$(PYTHON)" || { echo "flat timing: PNR and PYTHON must be set by the tool settings"; exit 1; }
endef

# One session for each mode and corner. The sessions take the levels' views and sign-off's
# parasitics as they stand and never ask for them to be rebuilt, because those come from long layout
# and sign-off runs that others may have under way. A view that is missing fails the session, and the
# sessions rerun on every call.
# $(1) folder, $(2) mode, $(3) corner, $(4) period scale, $(5) slice netlist, $(6) top level, $(7) slice level,
# $(8) the slice's timing view at this corner
define flat-session
$(1)/$(2).$(3)/timing.txt: flow/flat/flat_timing.tcl flow/flat/port_reference.tcl $(FLAT_SDC_DIR)/$(2).sdc FORCE
	$$(flat-tools)
	@echo "flat timing: $(2) at $(3)"
	@for view in $(FLAT_TOP_NETLIST) $(5) $(8) $(call flat_spef,$(6),$(3)) $(call flat_spef,$(7),$(3)); do \
	  test -s $$$$view || { echo "flat timing: no view $$$$view"; exit 1; }; done
	@mkdir -p $(1)
	@FLAT_CORNER=$(3) FLAT_LIBS="$$(FLAT_$(3)_LIBS)" FLAT_SLICE_VIEW=$(8) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_spef,$(6),$(3)) FLAT_SDC=$(FLAT_SDC_DIR)/$(2).sdc FLAT_REFERENCES=$(1)/$(2).$(3).references \
	  $$(PNR) flow/flat/port_reference.tcl > $(1)/$(2).$(3).references.log 2>&1 \
	  || { tail -5 $(1)/$(2).$(3).references.log; exit 1; }
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_PERIOD_SCALE=$(4) FLAT_REPORTS=$(1)/$(2).$(3) \
	  FLAT_REFERENCES=$(1)/$(2).$(3).references \
	  FLAT_LIBS="$$(FLAT_$(3)_LIBS)" FLAT_SDC=$(FLAT_SDC_DIR)/$(2).sdc FLAT_PHYSICAL_CELLS="$$(FLAT_PHYSICAL_CELLS)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_spef,$(6),$(3)) \
	  FLAT_SLICE_NETLIST=$(5) FLAT_SLICE_SPEF=$(call flat_spef,$(7),$(3)) \
	  $$(PNR) flow/flat/flat_timing.tcl > $(1)/$(2).$(3).log 2>&1 || { tail -5 $(1)/$(2).$(3).log; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat-session,$(FLAT),$(mode),$(corner),1.0,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_LEVEL),$(FLAT_SLICE_LEVEL),$(SLICE_VIEWS)/$(SLICE_TOP).$(corner).lib))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat-session,$(FLAT_ECO),$(mode),$(corner),1.0,$(FLAT_ECO_SLICE_NETLIST),$(FLAT_ECO_TOP_LEVEL),$(FLAT_ECO_SLICE_LEVEL),$(ECO_VIEWS)/$(SLICE_TOP).$(corner).lib))))
$(eval $(call flat-session,$(FLAT_BAD),$(FLAT_BAD_MODE),$(FLAT_BAD_CORNER),$(FLAT_BAD_SCALE),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_LEVEL),$(FLAT_SLICE_LEVEL),$(SLICE_VIEWS)/$(SLICE_TOP).$(FLAT_BAD_CORNER).lib))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode).$(corner)))
FLAT_ECO_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_ECO)/$(mode).$(corner)))

.PHONY: flat-timing flat-timing-eco flat-timing-bad
flat-timing: $(addsuffix /timing.txt,$(FLAT_SESSIONS))
	$(flat-tools)
	@$(flat_summary) --out $(FLAT)/summary.txt $(FLAT_SESSIONS)

flat-timing-eco: $(addsuffix /timing.txt,$(FLAT_ECO_SESSIONS))
	$(flat-tools)
	@$(flat_summary) --out $(FLAT_ECO)/summary.txt $(FLAT_ECO_SESSIONS)

# The summary must refuse the run with the cut clock, for its negative slack and not for a broken report,
# and the base's hold session against least port delays 100 ps later than the slice's own.
flat-timing-bad: $(FLAT_BAD)/$(FLAT_BAD_MODE).$(FLAT_BAD_CORNER)/timing.txt $(FLAT)/func.ff/timing.txt
	$(flat-tools)
	@! $(flat_summary) --out $(FLAT_BAD)/summary.txt $(FLAT_BAD)/$(FLAT_BAD_MODE).$(FLAT_BAD_CORNER)
	@grep -q "FAIL negative setup slack" $(FLAT_BAD)/summary.txt
	@! $(PYTHON) flow/flat/summary.py --least-input $$(( $(FLAT_LEAST_INPUT) + 100 )) \
	  --least-output $$(( $(FLAT_LEAST_OUTPUT) + 100 )) --out $(FLAT_BAD)/boundary.txt $(FLAT)/func.ff
	@grep -q "changes .* ps after the mean register clock, before the slice's" $(FLAT_BAD)/boundary.txt
	@grep -q "must hold .* ps after the mean register clock, beyond the slice's" $(FLAT_BAD)/boundary.txt
