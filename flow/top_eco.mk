# The top of the decal revision is the base top's layout with the revision's slices in it: its GDS is
# merged again with the revision's slice layout, and its timing views are written again over the
# revision's slice views. The database, netlist, LEF, SPEF and SDC are the base top's.
TOP_ECO_OUT := $(BUILD)/oitc_top_eco
TOP_ECO_SLICE := $(BUILD)/oitc_slice_eco
TOP_ECO_FINAL := $(TOP_ECO_OUT)/final
TOP_ECO_VIEWS := $(TOP_ECO_OUT)/views
TOP_ECO_GDS_LAYOUTS := $(filter-out $(TOP_SLICE_GDS),$(TOP_GDS_LAYOUTS)) $(TOP_ECO_SLICE)/final/final.gds
TOP_ECO_BASE_VIEWS := oitc_top.v oitc_top.lef oitc_top.sdc oitc_top.spef

.PHONY: top-eco gds-top-eco views-top-eco

$(TOP_ECO_FINAL)/final.gds: $(TOP_FINAL)/final.odb flow/top/gds.py $(TOP_ECO_GDS_LAYOUTS)
	$(top-tools)
	@echo "top, decal revision: gds"
	@mkdir -p $(@D)
	@$(PYTHON) flow/top/gds.py --def $(TOP_FINAL)/final.def --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --layouts $(TOP_ECO_GDS_LAYOUTS) --technology $(TOP_GDS_TECH) --top oitc_top \
	  --pin-copy $(TOP_GDS_PIN_COPY) --allow-empty '$(TOP_GDS_EMPTY)' --out $@.partial > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }
	@mv $@.partial $@
	@tail -1 $(@D)/gds.log

$(addprefix $(TOP_ECO_VIEWS)/,$(TOP_ECO_BASE_VIEWS)): $(TOP_ECO_VIEWS)/%: $(TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_ECO_VIEWS)/oitc_top.%.lib: $(TOP_ECO_VIEWS)/oitc_top.spef flow/top/timing_view.tcl $(TOP_ECO_SLICE)/views/oitc_slice.%.lib
	$(top-tools)
	@echo "top, decal revision: $* timing view"
	@TOP_STAGE_IN=$(TOP_FINAL)/final.odb TOP_VIEWS_DIR=$(TOP_ECO_VIEWS) TOP_VIEW_CORNER=$* \
	  TOP_VIEW_LIBS="$(subst $(TOP_SLICE_VIEWS)/,$(TOP_ECO_SLICE)/views/,$(call top_view_libs,$(shell echo $* | tr a-z A-Z),$*))" \
	  $(top_run) flow/top/timing_view.tcl > $(TOP_ECO_VIEWS)/$*.lib.log 2>&1 || { tail -5 $(TOP_ECO_VIEWS)/$*.lib.log; exit 1; }

gds-top-eco: $(TOP_ECO_FINAL)/final.gds

views-top-eco: $(addprefix $(TOP_ECO_VIEWS)/,$(TOP_ECO_BASE_VIEWS)) \
  $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_ECO_VIEWS)/oitc_top.$(corner).lib)

top-eco: gds-top-eco views-top-eco
