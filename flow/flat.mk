# Flat timing of the top with the four slices linked from their routed netlists, on the parasitics
# that each level's sign-off run extracted, so that the figure handed over is the one signed off.
FLAT := $(BUILD)/flat$(SIZE_SUFFIX)
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_SDC_DIR := constraints/oitc_top
FLAT_SIGNOFF := $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(TOP_VIEWS)/oitc_top.v
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL)/$(SLICE_TOP).v
FLAT_TOP_LEVEL ?= $(TOP_LEVEL)
FLAT_SLICE_LEVEL ?= $(SLICE_LEVEL)
flat_spef = $(FLAT_SIGNOFF)/$(1)/parasitics/$(shell echo $(2) | tr a-z A-Z).spef
FLAT_PHYSICAL_CELLS = $(TOP_PHYSICAL_CELLS)

# the decal revision: the base top's layout with the revision's slices, each on its own sign-off
FLAT_ECO := $(BUILD)/flat_eco$(SIZE_SUFFIX)
FLAT_ECO_SLICE_NETLIST ?= $(BUILD)/$(SLICE_ECO_LEVEL)/final/$(SLICE_TOP).v
FLAT_ECO_TOP_LEVEL ?= $(TOP_ECO_LEVEL)
FLAT_ECO_SLICE_LEVEL ?= $(SLICE_ECO_LEVEL)

# each corner's views: the top's cells and SRAMs, then what the slice adds
FLAT_ss_LIBS = $(TOP_LIBS) $(filter-out $(TOP_LIBS),$(SLICE_SS_LIBS))
FLAT_ff_LIBS = $(TOP_FAST_LIBS) $(filter-out $(TOP_FAST_LIBS),$(SLICE_FF_LIBS))

# the slice's least port delays in ps (its constraints), which the boundary arrivals must keep
FLAT_LEAST_INPUT := $(if $(SLICE_PORT_BUDGETS),$(word 2,$(SLICE_PORT_BUDGETS)),20)
FLAT_LEAST_OUTPUT := $(if $(SLICE_PORT_BUDGETS),$(word 3,$(SLICE_PORT_BUDGETS)),-16)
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

# Boundary budget: what the routed top spends on each slice port path at SS, against the slice's
# reference register, and the split of the port budget that a flight longer by the difference of
# BUDGET_FLIGHTS asks for. Each level reads sign-off's parasitics where it has been signed off, else
# the flow's own extraction, and the slice's port delays refer to sign-off's reference register where
# there is one.
BUDGET := $(BUILD)/budget/$(TOP_LEVEL)
BUDGET_FLIGHTS ?= 260 280
BUDGET_TOP_SPEF ?= $(firstword $(wildcard $(call flat_spef,$(TOP_LEVEL),ss)) $(TOP_VIEWS)/oitc_top.spef)
BUDGET_SLICE_DB ?= $(SLICE_FINAL)/final.odb
BUDGET_SLICE_SPEF ?= $(firstword $(wildcard $(call flat_spef,$(SLICE_LEVEL),ss)) $(SLICE_FINAL)/$(SLICE_TOP).ss.spef)
BUDGET_SLICE_SIGNOFF ?= $(wildcard $(FLAT_SIGNOFF)/$(SLICE_LEVEL)/timing/func/SS/sta.tsv)
BUDGET_SLICE_CONSTANT := scan_en

# the top's session; $(1) folder, $(2) the slice's view at SS, $(3) the top's database, $(4) its parasitics,
# $(5) the flights
budget_top = for view in $(3) $(2) $(4) $(BUDGET)/slice_ports.txt; do \
  test -s $$view || { echo "boundary budget: no view $$view"; exit 1; }; done; \
  mkdir -p $(1) && TOP_STAGE_IN=$(3) TOP_SLICE_LIB_SLOW=$(2) BUDGET_REPORTS=$(1) BUDGET_TOP_SPEF=$(4) \
  BUDGET_SLICE_PORTS=$(BUDGET)/slice_ports.txt BUDGET_FLIGHTS="$(5)" \
  $(PNR) flow/flat/boundary_budget.tcl > $(1)/budget.log 2>&1

$(BUDGET)/slice_ports.txt: flow/flat/boundary_slice.tcl $(SLICE_SDC) FORCE
	$(flat-tools)
	@for view in $(BUDGET_SLICE_DB) $(BUDGET_SLICE_SPEF) $(BUDGET_SLICE_SIGNOFF); do \
	  test -s $$view || { echo "boundary budget: no view $$view"; exit 1; }; done
	@mkdir -p $(BUDGET)
	@BUDGET_SLICE_DB=$(BUDGET_SLICE_DB) BUDGET_SLICE_SPEF=$(BUDGET_SLICE_SPEF) BUDGET_SLICE_SIGNOFF="$(BUDGET_SLICE_SIGNOFF)" \
	  BUDGET_SLICE_CONSTANT="$(BUDGET_SLICE_CONSTANT)" BUDGET_SLICE_PORTS=$@ \
	  $(PNR) flow/flat/boundary_slice.tcl > $(BUDGET)/slice.log 2>&1 || { tail -5 $(BUDGET)/slice.log; exit 1; }

.PHONY: boundary-budget boundary-budget-bad
boundary-budget: $(BUDGET)/slice_ports.txt
	$(flat-tools)
	@echo "boundary budget: $(TOP_LEVEL) on $(BUDGET_TOP_SPEF)"
	@$(call budget_top,$(BUDGET)/top,$(TOP_SLICE_LIB_SLOW),$(TOP_FINAL)/final.odb,$(BUDGET_TOP_SPEF),$(BUDGET_FLIGHTS)) \
	  || { tail -5 $(BUDGET)/top/budget.log; exit 1; }
	@cat $(BUDGET)/top/budget.txt

# Every session here must fail: the slice's view missing, the slice's parasitics read as the top's,
# a copy of the top with its slices taken out, and a flight 140 um longer, whose split the slice's
# own port paths can't meet.
BUDGET_BAD := $(BUDGET)/bad
boundary-budget-bad: $(BUDGET)/slice_ports.txt
	$(flat-tools)
	@mkdir -p $(BUDGET_BAD)
	@! ( $(call budget_top,$(BUDGET_BAD)/missing,$(BUDGET_BAD)/missing.ss.lib,$(TOP_FINAL)/final.odb,$(BUDGET_TOP_SPEF),$(BUDGET_FLIGHTS)) ) \
	  > $(BUDGET_BAD)/missing.txt 2>&1
	@grep -q "boundary budget: no view $(BUDGET_BAD)/missing.ss.lib" $(BUDGET_BAD)/missing.txt
	@! ( $(call budget_top,$(BUDGET_BAD)/wires,$(TOP_SLICE_LIB_SLOW),$(TOP_FINAL)/final.odb,$(BUDGET_SLICE_SPEF),$(BUDGET_FLIGHTS)) )
	@grep -q "drivers of slice pin nets have no parasitics" $(BUDGET_BAD)/wires/budget.log
	@printf '%s\n' 'source flow/top/common.tcl' 'read_lefs' 'read_db $(TOP_FINAL)/final.odb' \
	  'foreach net [[ord::get_db_block] getNets] { $$net setDoNotTouch 0 }' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match u_slice* [$$inst getName]]} { $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst }' '}' \
	  'write_db $(BUDGET_BAD)/bare.odb' > $(BUDGET_BAD)/bare.tcl
	@$(PNR) $(BUDGET_BAD)/bare.tcl > $(BUDGET_BAD)/bare.log 2>&1 || { tail -5 $(BUDGET_BAD)/bare.log; exit 1; }
	@! ( $(call budget_top,$(BUDGET_BAD)/bare,$(TOP_SLICE_LIB_SLOW),$(BUDGET_BAD)/bare.odb,$(BUDGET_TOP_SPEF),$(BUDGET_FLIGHTS)) )
	@grep -q "boundary budget: no instance of $(SLICE_TOP) in " $(BUDGET_BAD)/bare/budget.log
	@! ( $(call budget_top,$(BUDGET_BAD)/far,$(TOP_SLICE_LIB_SLOW),$(TOP_FINAL)/final.odb,$(BUDGET_TOP_SPEF),260 400) )
	@grep -q "misses the proposed slice side" $(BUDGET_BAD)/far/budget.log
	@echo "boundary budget: every bad input refused"

# Clock insertion at the top's port registers, on the top's final layout and sign-off's parasitics of it
# in functional mode, one session a corner, for the integration notes. Like the flat sessions, it takes
# the views and parasitics as they stand and fails on one that is missing.
PORT_INSERTION ?= $(FLAT)/port_insertion
PORT_INSERTION_CORNERS := ss ff

$(PORT_INSERTION)/%.txt: flow/flat/port_insertion.tcl flow/top/clock_report.tcl $(FLAT_SDC_DIR)/func.sdc FORCE
	$(flat-tools)
	@for view in $(TOP_FINAL)/final.odb $(SLICE_VIEWS)/$(SLICE_TOP).$*.lib $(call flat_spef,$(TOP_LEVEL),$*); do \
	  test -s $$view || { echo "port insertion: no view $$view"; exit 1; }; done
	@mkdir -p $(@D)
	@PORT_CORNER=$* PORT_LIBS="$(FLAT_$*_LIBS) $(SLICE_VIEWS)/$(SLICE_TOP).$*.lib" PORT_TOP_DB=$(TOP_FINAL)/final.odb \
	  PORT_TOP_SPEF=$(call flat_spef,$(TOP_LEVEL),$*) PORT_SDC=$(FLAT_SDC_DIR)/func.sdc PORT_REPORT=$@.partial \
	  $(PNR) flow/flat/port_insertion.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@mv $@.partial $@

.PHONY: port-insertion
port-insertion: $(addprefix $(PORT_INSERTION)/,$(addsuffix .txt,$(PORT_INSERTION_CORNERS)))
	@echo "port insertion: $(TOP_LEVEL) on $(FLAT_SIGNOFF)/$(TOP_LEVEL)/parasitics"
	@cat $^
