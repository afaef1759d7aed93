# level and folders; the census reads the build and rebuilds nothing
CENSUS_LEVEL ?= $(SLICE_LEVEL)
CENSUS_FROM ?= $(BUILD)/$(CENSUS_LEVEL)/final
CENSUS_ROOT ?= $(BUILD)/census$(SIZE_SUFFIX)
CENSUS_OUT ?= $(CENSUS_ROOT)/$(CENSUS_LEVEL)
CENSUS_DB ?= $(CENSUS_FROM)/final.odb
CENSUS_DEF ?= $(CENSUS_FROM)/final.def
CENSUS_TIME_LIMIT := 1800

# Flow logs in the order of the flow, the last one writing the final DEF. Every other log in the level's
# folders must report no hold repair, so that a new stage cannot add hold cells unseen.
CENSUS_SLICE_LOGS = $(SLICE_CTS)/cts.log $(SLICE_CTS)/repair.log $(SLICE_ROUTE)/global_route.log \
  $(SLICE_ROUTE)/detailed_route.log $(SLICE_FINAL)/final.log
CENSUS_TOP_LOGS = $(TOP_CTS)/cts.log $(TOP_ROUTE)/global_route.log $(TOP_ROUTE)/detailed_route.log \
  $(TOP_ROUTE)/eco.log $(TOP_FINAL)/final.log
census_logs.oitc_slice = $(CENSUS_SLICE_LOGS)
census_logs.oitc_slice_eco = $(CENSUS_SLICE_LOGS) $(ECO_ROUTE)/eco_route.log $(ECO_FINAL)/final.log
census_logs.oitc_top = $(CENSUS_TOP_LOGS)
census_logs.oitc_top_eco = $(CENSUS_TOP_LOGS)
census_folders.oitc_slice = $(BUILD)/$(SLICE_LEVEL)
census_folders.oitc_slice_eco = $(BUILD)/$(SLICE_LEVEL) $(ECO_OUT)
census_folders.oitc_top = $(BUILD)/$(TOP_LEVEL)
census_folders.oitc_top_eco = $(BUILD)/$(TOP_LEVEL) $(BUILD)/$(TOP_ECO_LEVEL)
census_slice.oitc_top = oitc_slice
census_slice.oitc_top_eco = oitc_slice_eco
# the four-slot levels: the same steps in their own folders
census_logs.oitc4_slice = $(census_logs.oitc_slice)
census_logs.oitc4_slice_eco = $(census_logs.oitc_slice_eco)
census_logs.oitc4_top = $(census_logs.oitc_top)
census_logs.oitc4_top_eco = $(census_logs.oitc_top_eco)
census_folders.oitc4_slice = $(census_folders.oitc_slice)
census_folders.oitc4_slice_eco = $(census_folders.oitc_slice_eco)
census_folders.oitc4_top = $(census_folders.oitc_top)
census_folders.oitc4_top_eco = $(census_folders.oitc_top_eco)
census_slice.oitc4_top = oitc4_slice
census_slice.oitc4_top_eco = oitc4_slice_eco
CENSUS_LOGS ?= $(census_logs.$(CENSUS_LEVEL))
CENSUS_LOG_FOLDERS ?= $(census_folders.$(CENSUS_LEVEL))

# The top's routed ECO adds hold cells of its own, which its stage report counts by step. Every delay
# cell that no hold step accounts for must belong to a known step of another kind.
census_reports.oitc_top = $(TOP_ROUTE)/eco.txt
census_reports.oitc_top_eco = $(TOP_ROUTE)/eco.txt
census_reports.oitc4_top = $(TOP_ROUTE)/eco.txt
census_reports.oitc4_top_eco = $(TOP_ROUTE)/eco.txt
CENSUS_REPORTS ?= $(census_reports.$(CENSUS_LEVEL))
CENSUS_DELAY_CELLS := HB*xp67_ASAP7_75t_*

# The top times its slices by their fast views, from the release or build folder that holds the top.
CENSUS_SLICE_VIEWS ?= $(CENSUS_FROM)/../../$(census_slice.$(CENSUS_LEVEL))/views
ifneq ($(filter oitc_top% oitc4_top%,$(CENSUS_LEVEL)),)
CENSUS_SPEF ?= $(CENSUS_FROM)/../views/oitc_top.spef
census_libs = $(TOP_FAST_LIBS) $(CENSUS_SLICE_VIEWS)/oitc_slice.ff.lib
census_lefs = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lef/$(sram).lef) \
  $(CENSUS_SLICE_VIEWS)/oitc_slice.lef
census_modes = func $(TOP_SDC) shift constraints/oitc_top/shift.sdc
census_physical = $(TOP_PHYSICAL_CELLS)
else
CENSUS_SPEF ?= $(CENSUS_FROM)/$(SLICE_TOP).ff.spef
census_libs = $(SLICE_FF_LIBS)
census_lefs = $(SLICE_LEFS)
census_modes = func $(SLICE_SDC) shift $(SLICE_SHIFT_SDC)
census_physical = $(SLICE_PHYSICAL_CELLS)
endif

.PHONY: census census-bad
census:
	@test -n "$(census_logs.$(CENSUS_LEVEL))" || { echo "census: no level $(CENSUS_LEVEL)"; exit 1; }
	@mkdir -p $(CENSUS_OUT)
	@rm -f $(CENSUS_OUT)/dump.txt $(CENSUS_OUT)/census.txt $(CENSUS_OUT)/cells.tsv
	@echo "census: $(CENSUS_LEVEL) from $(CENSUS_DB)"
	@CENSUS_DB=$(CENSUS_DB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_LIBS="$(census_libs)" CENSUS_LEFS="$(census_lefs)" \
	CENSUS_MODES="$(census_modes)" CENSUS_PHYSICAL_CELLS="$(census_physical)" CENSUS_DELAY_CELLS="$(CENSUS_DELAY_CELLS)" \
	CENSUS_DUMP=$(CENSUS_OUT)/dump.txt \
	  timeout $(CENSUS_TIME_LIMIT) $(PNR) checks/hold_census.tcl > $(CENSUS_OUT)/census.log 2>&1 \
	  || { tail -5 $(CENSUS_OUT)/census.log; echo "census: the place-and-route session failed or ran out of time"; exit 1; }
	@$(PYTHON) checks/hold_census.py --level $(CENSUS_LEVEL) --source $(CENSUS_DB) --dump $(CENSUS_OUT)/dump.txt \
	  --def $(CENSUS_DEF) --out $(CENSUS_OUT)/census.txt --cells $(CENSUS_OUT)/cells.tsv \
	  --logs $(CENSUS_LOGS) --log-folders $(CENSUS_LOG_FOLDERS) --reports $(CENSUS_REPORTS)

# The census must pass on the level, and fail on its dump with one report line garbled and on a copy of
# its DEF with every hold instance renamed, while the logs still count the inserted cells. A level with
# a stage report must also fail on a copy of its DEF with the ECO's port_hold cells renamed.
CENSUS_BAD := $(CENSUS_ROOT)/bad/$(CENSUS_LEVEL)
census-bad:
	@mkdir -p $(CENSUS_BAD)
	@$(MAKE) --no-print-directory census CENSUS_OUT=$(CENSUS_BAD)/good > $(CENSUS_BAD)/good.out 2>&1 \
	  || { tail -5 $(CENSUS_BAD)/good.out; echo "census-bad: the census fails on the level itself"; exit 1; }
	@echo "census-bad: the level passes"
	@mkdir -p $(CENSUS_BAD)/garbled
	@awk '!done && /slack \(MET\)$$/ { sub(/slack/, "slack margin"); done = 1 } { print }' \
	  $(CENSUS_BAD)/good/dump.txt > $(CENSUS_BAD)/garbled/dump.txt
	@! cmp -s $(CENSUS_BAD)/good/dump.txt $(CENSUS_BAD)/garbled/dump.txt || { echo "census-bad: no line garbled"; exit 1; }
	@! $(PYTHON) checks/hold_census.py --level $(CENSUS_LEVEL) --source $(CENSUS_DB) \
	  --dump $(CENSUS_BAD)/garbled/dump.txt --def $(CENSUS_DEF) --out $(CENSUS_BAD)/garbled/census.txt \
	  --logs $(CENSUS_LOGS) --log-folders $(CENSUS_LOG_FOLDERS) --reports $(CENSUS_REPORTS) > $(CENSUS_BAD)/garbled/census.out
	@grep "^FAIL: dump line [0-9]*, report of hold[0-9]*, not understood: .*slack margin" $(CENSUS_BAD)/garbled/census.txt \
	  || { echo "census-bad: the garbled line was not reported"; exit 1; }
	@echo "census-bad: the garbled report line fails the census"
	@mkdir -p $(CENSUS_BAD)/renamed
	@sed -E 's/(^ *- |\( )hold([0-9]+) /\1renamed\2 /g' $(CENSUS_DEF) > $(CENSUS_BAD)/renamed/final.def
	@! grep -qE '(^ *- |\( )hold[0-9]+ ' $(CENSUS_BAD)/renamed/final.def || { echo "census-bad: a hold cell kept its name"; exit 1; }
	@! $(MAKE) --no-print-directory census CENSUS_DB=$(CENSUS_BAD)/renamed/final.def \
	  CENSUS_DEF=$(CENSUS_BAD)/renamed/final.def CENSUS_OUT=$(CENSUS_BAD)/renamed > $(CENSUS_BAD)/renamed/census.out 2>&1
	@grep "^FAIL: no hold cell found while the logs report [1-9][0-9]* inserted" $(CENSUS_BAD)/renamed/census.txt \
	  || { tail -5 $(CENSUS_BAD)/renamed/census.out; echo "census-bad: the renamed cells were not missed"; exit 1; }
	@echo "census-bad: the DEF without hold cells fails the census"
	@if [ -n "$(CENSUS_REPORTS)" ]; then \
	  mkdir -p $(CENSUS_BAD)/margin; \
	  sed -E 's/(^ *- |\( )port_hold_/\1margin_/g' $(CENSUS_DEF) > $(CENSUS_BAD)/margin/final.def; \
	  ! grep -qE '(^ *- |\( )port_hold_' $(CENSUS_BAD)/margin/final.def || { echo "census-bad: a port_hold cell kept its name"; exit 1; }; \
	  ! $(MAKE) --no-print-directory census CENSUS_DB=$(CENSUS_BAD)/margin/final.def \
	    CENSUS_DEF=$(CENSUS_BAD)/margin/final.def CENSUS_OUT=$(CENSUS_BAD)/margin > $(CENSUS_BAD)/margin/census.out 2>&1 || exit 1; \
	  grep "^FAIL: [1-9][0-9]* delay cells or cells with hold in their names belong to no known step" $(CENSUS_BAD)/margin/census.txt \
	    && grep "^FAIL: 0 port_hold cells (routed ECO, port margin) found, while the stage report counts [1-9][0-9]* added" \
	    $(CENSUS_BAD)/margin/census.txt || { tail -5 $(CENSUS_BAD)/margin/census.out; echo "census-bad: the renamed port_hold cells were not missed"; exit 1; }; \
	  echo "census-bad: the DEF with the port_hold cells renamed fails the census"; \
	fi

# Each level's hold cells of every step at most half of release 1.0's: the slice's 4,954 and the top's
# 8,133, of which 375 are the routed ECO's port_hold cells (Hold census, run 4). The revision keeps the
# base's targets. The four-slot slice's target is the slice's scaled by its flops (7,931 against
# 6,895), and the four-slot top's is the top's, whose own logic is the same.
HOLD_TARGETS_3 := oitc_slice=2477 oitc_top=4066 oitc_slice_eco=2477 oitc_top_eco=4066
HOLD_TARGETS_4 := oitc4_slice=2849 oitc4_top=4066 oitc4_slice_eco=2849 oitc4_top_eco=4066
HOLD_TARGETS := $(HOLD_TARGETS_$(SLOTS))
HOLD_TARGET_ROOT := $(BUILD)/census$(SIZE_SUFFIX)/targets
hold_target_items = $(foreach item,$(HOLD_TARGETS),$(word 1,$(subst =, ,$(item)))=$(HOLD_TARGET_ROOT)/$(word 1,$(subst =, ,$(item)))/census.txt=$(word 2,$(subst =, ,$(item))))

.PHONY: hold-targets hold-targets-bad
hold-targets:
	@for item in $(HOLD_TARGETS); do \
	  $(MAKE) --no-print-directory census CENSUS_LEVEL=$${item%%=*} CENSUS_ROOT=$(HOLD_TARGET_ROOT) > /dev/null 2>&1; \
	done; $(PYTHON) checks/hold_target_check.py $(hold_target_items)

# The slice's census held to a target below its count must fail for that alone. The top's, held to its
# hold repair's count, must fail by the cells of the later steps, which a count by name left out. A
# census that counts by name alone (release 1.0's record) must be refused.
HOLD_TARGET_RECORD := runs/census/release_1.0/oitc_top.txt
hold-targets-bad:
	@$(MAKE) --no-print-directory census CENSUS_LEVEL=$(SLICE_LEVEL) CENSUS_ROOT=$(HOLD_TARGET_ROOT) > /dev/null
	@! $(PYTHON) checks/hold_target_check.py $(SLICE_LEVEL)=$(HOLD_TARGET_ROOT)/$(SLICE_LEVEL)/census.txt=100 \
	  > $(HOLD_TARGET_ROOT)/bad.txt
	@grep -q "^$(SLICE_LEVEL) .* 100  FAIL  [0-9]* over$$" $(HOLD_TARGET_ROOT)/bad.txt \
	  || { cat $(HOLD_TARGET_ROOT)/bad.txt; echo "hold-targets-bad: not failed for its count"; exit 1; }
	@echo "hold-targets-bad: a target below the count fails"
	@$(MAKE) --no-print-directory census CENSUS_LEVEL=$(TOP_LEVEL) CENSUS_ROOT=$(HOLD_TARGET_ROOT) > /dev/null
	@census=$(HOLD_TARGET_ROOT)/$(TOP_LEVEL)/census.txt; \
	every=$$(sed -n 's/^hold cells of every step *\([0-9]*\) .*/\1/p' $$census); \
	repair=$$(sed -n 's/^  hold\* (hold repair) *\([0-9]*\) .*/\1/p' $$census); \
	[ -n "$$every" ] && [ -n "$$repair" ] && [ $$every -gt $$repair ] \
	  || { echo "hold-targets-bad: the top's census has no cells after repair to test with"; exit 1; }; \
	! $(PYTHON) checks/hold_target_check.py $(TOP_LEVEL)=$$census=$$repair > $(HOLD_TARGET_ROOT)/bad_later.txt \
	  || { cat $(HOLD_TARGET_ROOT)/bad_later.txt; echo "hold-targets-bad: the top passed at its hold repair's count"; exit 1; }; \
	grep -q "^$(TOP_LEVEL) .* $$repair  FAIL  $$((every - repair)) over$$" $(HOLD_TARGET_ROOT)/bad_later.txt \
	  || { cat $(HOLD_TARGET_ROOT)/bad_later.txt; echo "hold-targets-bad: the later steps' cells were not counted"; exit 1; }
	@echo "hold-targets-bad: the top held to its hold repair's count fails by the later steps' cells"
	@! $(PYTHON) checks/hold_target_check.py oitc_top=$(HOLD_TARGET_RECORD)=100000 > $(HOLD_TARGET_ROOT)/bad_record.txt
	@grep -q "^oitc_top *FAIL  could not read .*no count of every hold step" $(HOLD_TARGET_ROOT)/bad_record.txt \
	  || { cat $(HOLD_TARGET_ROOT)/bad_record.txt; echo "hold-targets-bad: a count by name was taken"; exit 1; }
	@echo "hold-targets-bad: a census that counts by name alone is refused"
