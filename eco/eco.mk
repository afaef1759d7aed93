# The decal revision: the frozen RTL with the patches of eco/ applied to a copy. rtl/ and the base's
# build stay as they are, so that make still rebuilds the base exactly.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(BUILD)/eco$(SIZE_SUFFIX)/source
ECO_RTL := $(ECO_SOURCE)/rtl

.PHONY: eco-rtl

# The copy holds every folder that a patch may touch. Its cases are written again by the patched
# generator, which may add runs but must leave every committed case as it is.
ECO_COPIED := rtl model tests/cases
# a four-slot level's cases lie in their own folder
ECO_CASE_SLOTS := $(if $(filter 4,$(SLOTS)), --slots 4)
ECO_CASES := tests/cases$(if $(filter 4,$(SLOTS)),/four_slots)

$(ECO_SOURCE)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.stamp
	rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $@
	for folder in $(ECO_COPIED); do mkdir -p $(ECO_SOURCE)/$$(dirname $$folder) && cp -r $$folder $(ECO_SOURCE)/$$folder || exit 1; done
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) $(ECO_SOURCE)/model/make_cases.py$(ECO_CASE_SLOTS)
	for file in $(ECO_CASES)/*.hex; do cmp -s $$file $(ECO_SOURCE)/$$file || { echo "eco: the patched generator changes $$file"; exit 1; }; done
	touch $@

eco-rtl: $(ECO_SOURCE)/patched
