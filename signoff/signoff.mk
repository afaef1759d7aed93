SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT := $(BUILD)/ci

.PHONY: test check-top check-slice early-top early-slice signoff-top signoff-slice

# function checks of each level
check-top:
	$(SIGNOFF) run signoff/oitc_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(CI_OUT)/top

check-slice:
	$(SIGNOFF) run signoff/oitc_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/slice

# constraints before routing
early-top: synth-top
	$(SIGNOFF) run signoff/oitc_top.toml -j $(SIGNOFF_CORES) --early $(BUILD)/oitc_top/synth/synth.v --out $(CI_OUT)/top_early

early-slice: ci-slice-place
	$(SIGNOFF) run signoff/oitc_slice.toml -j $(SIGNOFF_CORES) --early $(BUILD)/oitc_slice/place/global.def --out $(CI_OUT)/slice_early

# whole runs, outside CI
signoff-slice:
	$(SIGNOFF) run signoff/oitc_slice.toml -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run signoff/oitc_top.toml -j $(SIGNOFF_CORES)

test: check-top check-slice
