SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT := $(BUILD)/ci$(if $(filter 4,$(SLOTS)),4)

.PHONY: ci test test-steps test-commands check-top check-slice check-top-eco check-slice-eco early-top early-slice signoff signoff-top signoff-slice \
  signoff-slice-eco signoff-top-eco

# the verdict must be $(2) and no check may have failed, pending or not
# $(1) configuration, $(2) verdict, $(3) out folder, $(4) further options
define signoff-run
	@mkdir -p $(CI_OUT)
	@$(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) $(4) --out $(3) > $(3).log 2>&1; status=$$?; cat $(3).log; \
	  test $$status -eq 0 || { echo "signoff: exit $$status"; exit 1; }; \
	  tail -n 1 $(3).log | grep -q '^SIGNOFF $(2) ' || { echo "signoff: the verdict is not $(2)"; exit 1; }; \
	  ! grep -q '^FAIL ' $(3).log || { echo "signoff: a check failed"; exit 1; }
endef

# function checks of each level, with the coverage of its bench
CHECK_GROUPS := --only lock,design,bench,coverage,mutants

check-top:
	$(call signoff-run,signoff/$(TOP_LEVEL).toml,PARTIAL,$(CI_OUT)/top,$(CHECK_GROUPS))

check-slice:
	$(call signoff-run,signoff/$(SLICE_LEVEL).toml,PARTIAL,$(CI_OUT)/slice,$(CHECK_GROUPS))

# the same of the decal revision, on its patched copy of the RTL
check-top-eco: $(ECO_SOURCE)/patched
	$(call signoff-run,signoff/$(TOP_ECO_LEVEL).toml,PARTIAL,$(CI_OUT)/top_eco,$(CHECK_GROUPS))

check-slice-eco: $(ECO_SOURCE)/patched
	$(call signoff-run,signoff/$(SLICE_ECO_LEVEL).toml,PARTIAL,$(CI_OUT)/slice_eco,$(CHECK_GROUPS))

# constraints before routing: the top on its netlist, the slice once stitched and placed
early-top: $(SYNTH_TOP_OUT)/synth.v
	$(call signoff-run,signoff/$(TOP_LEVEL).toml,PARTIAL,$(CI_OUT)/top_early,--early $<)

early-slice: $(SLICE_PLACE)/global.odb
	$(call signoff-run,signoff/$(SLICE_LEVEL).toml,PARTIAL,$(CI_OUT)/slice_early,--early $(SLICE_PLACE)/global.def)

# a level's early run on its synthesized netlist, where CI places none of it
early-slice-synth: $(SYNTH_SLICE_OUT)/synth.v
	$(call signoff-run,signoff/$(SLICE_LEVEL).toml,PARTIAL,$(CI_OUT)/slice_early,--early $<)

# what CI runs, in this order; the four-slot levels' steps run with SLOTS=4 beside them, and CI's
# layout stays on the three-slot slice
TEST_STEPS := check-top check-slice check-top-eco check-slice-eco reset-x reset-x-cut ci-slice-place equiv-slice-place early-slice early-top place-top
TEST_STEPS_FOUR_SLOTS := check-top check-slice check-top-eco check-slice-eco reset-x reset-x-cut early-slice-synth early-top

.PHONY: test-four-slots test-steps-four-slots early-slice-synth
test: $(TEST_STEPS) test-four-slots

test-four-slots:
	$(MAKE) SLOTS=4 $(TEST_STEPS_FOUR_SLOTS)

test-steps-four-slots:
	@echo $(TEST_STEPS_FOUR_SLOTS)

ci:
	bash .ci/run

test-steps:
	@echo $(TEST_STEPS)

test-commands:
	@echo $(TOOL_COMMANDS) $(OPENROAD) $(PYTHON) $(SIGNOFF) verilator patch

# Every level of a size from the sources to GDS and its views, the sign-off of each in turn (the top's
# needs the slice's verdict), then the project's own checks on what was built. Outside CI.
# The decal revision follows: its slice through the ECO script on the base's routed slice, its top as
# the base top with the revision's slices, each signed off and checked the same way. The hold cells of
# every level are held to their targets last.
SIGNOFF_OWN := own-checks own-checks-bad flat-timing flat-timing-bad reset-x reset-x-synth reset-x-cut \
  scan-shift-top scan-shift-top-cut congestion congestion-bad census-bad
SIGNOFF_ECO_OWN := eco-checks flat-timing-eco

# both sizes side by side, each level of a size in turn
.PHONY: signoff-levels signoff-three-slots signoff-four-slots
signoff: | $(SYNTH_LIBS)
	$(MAKE) -j 2 signoff-three-slots signoff-four-slots

signoff-three-slots:
	$(MAKE) -j 1 SLOTS=3 signoff-levels

signoff-four-slots:
	$(MAKE) -j 1 SLOTS=4 signoff-levels

signoff-levels:
	$(MAKE) slice
	$(MAKE) signoff-slice
	$(MAKE) top
	$(MAKE) signoff-top
	$(MAKE) $(SIGNOFF_OWN)
	$(MAKE) slice-eco
	$(MAKE) signoff-slice-eco
	$(MAKE) top-eco
	$(MAKE) signoff-top-eco
	$(MAKE) $(SIGNOFF_ECO_OWN)
	$(MAKE) hold-targets-bad hold-targets

# whole runs, outside CI
signoff-slice:
	$(SIGNOFF) run signoff/$(SLICE_LEVEL).toml -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_CORES)

signoff-slice-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/$(SLICE_ECO_LEVEL).toml -j $(SIGNOFF_CORES)

signoff-top-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/$(TOP_ECO_LEVEL).toml -j $(SIGNOFF_CORES)
