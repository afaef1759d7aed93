BUILD := build
export BUILD

# node slots a list: 3 builds release 1.1's levels, 4 the four-slot derivative's (make SLOTS=4 ...)
SLOTS ?= 3
LEVEL_PREFIX := $(if $(filter 4,$(SLOTS)),oitc4,oitc)
SLICE_LEVEL := $(LEVEL_PREFIX)_slice
TOP_LEVEL := $(LEVEL_PREFIX)_top
SLICE_ECO_LEVEL := $(LEVEL_PREFIX)_slice_eco
TOP_ECO_LEVEL := $(LEVEL_PREFIX)_top_eco
SLOTS_DEFINES := $(if $(filter 4,$(SLOTS)),OITC_NODE_SLOTS=4)
# the four-slot levels' own folders for runs that serve both sizes
SIZE_SUFFIX := $(if $(filter 4,$(SLOTS)),_four_slots)
# the README's layout pictures of each size
PICTURE_DIR := doc/images$(if $(filter 4,$(SLOTS)),/four_slots)

# open tools of the layout flow
OPENROAD ?= openroad
PYTHON ?= python3
export QT_QPA_PLATFORM := offscreen

.PHONY: all help
all: place

help:
	@echo "make test       what CI runs: function checks, slice placement, equivalence, early checks, top placement"
	@echo "make synth      synthesis of the slice and the top"
	@echo "make place      slice through placement"
	@echo "make slice      slice to GDS and its views"
	@echo "make top        top to GDS and its views"
	@echo "make model      protocol models (outside CI)"

-include tools/tools.mk
-include flow/synth.mk
-include flow/slice.mk
-include flow/top.mk
-include eco/eco.mk
-include flow/eco.mk
-include flow/top_eco.mk
-include eco/function.mk
-include formal/model.mk
-include signoff/signoff.mk
-include checks/checks.mk
-include checks/census.mk
-include flow/sims.mk
-include model/cases.mk
-include flow/flat.mk
-include flow/congestion.mk
-include flow/loop.mk
-include flow/revision.mk
