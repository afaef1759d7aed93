# The top of the decal revision is the base top's layout with the revision's slices in it: its GDS is
# merged again with the revision's slice layout, and its timing views are written again over the
# revision's slice views. The database, netlist, LEF, SPEF and SDC are copies of the base top's.
TOP_ECO_OUT := $(BUILD)/$(TOP_ECO_LEVEL)
TOP_ECO_SLICE := $(BUILD)/$(SLICE_ECO_LEVEL)
TOP_ECO_FINAL := $(TOP_ECO_OUT)/final
TOP_ECO_VIEWS := $(TOP_ECO_OUT)/views
TOP_ECO_GDS_LAYOUTS := $(filter-out $(TOP_SLICE_GDS),$(TOP_GDS_LAYOUTS)) $(TOP_ECO_SLICE)/final/final.gds
TOP_ECO_BASE_VIEWS := oitc_top.v oitc_top.lef oitc_top.sdc oitc_top.spef

.PHONY: top-eco gds-top-eco views-top-eco

$(TOP_ECO_FINAL)/final.def $(TOP_ECO_FINAL)/final.odb: $(TOP_ECO_FINAL)/final.%: $(TOP_FINAL)/final.%
	@mkdir -p $(@D)
	cp $< $@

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

top-eco: gds-top-eco views-top-eco $(TOP_ECO_FINAL)/final.def $(TOP_ECO_FINAL)/final.odb

# The sign-off command's frozen check refuses a start whose layout equals the final one, and the
# revision's top is the base top's layout unchanged, so this comparison stands in for it.
FROZEN_DECAL_TOP_FILES := final/final.def views/oitc_top.v views/oitc_top.lef views/oitc_top.spef
frozen_decal_top = status=0; for file in $(FROZEN_DECAL_TOP_FILES); do \
  if cmp -s $(1)/$$file $(TOP_ECO_OUT)/$$file; then echo "pass  $$file equals the base top's"; \
  else echo "FAIL  $$file differs from the base top's"; status=1; fi; done; exit $$status

.PHONY: frozen-top-eco frozen-top-eco-bad
frozen-top-eco: $(TOP_ECO_FINAL)/final.def $(addprefix $(TOP_ECO_VIEWS)/,$(TOP_ECO_BASE_VIEWS))
	@$(call frozen_decal_top,$(BUILD)/$(TOP_LEVEL))

# the base top with one placed instance moved by a site must fail
FROZEN_DECAL_TOP_BAD := $(BUILD)/$(TOP_ECO_LEVEL)/frozen_bad
frozen-top-eco-bad: $(TOP_ECO_FINAL)/final.def $(addprefix $(TOP_ECO_VIEWS)/,$(TOP_ECO_BASE_VIEWS))
	@rm -rf $(FROZEN_DECAL_TOP_BAD) && mkdir -p $(FROZEN_DECAL_TOP_BAD)/final $(FROZEN_DECAL_TOP_BAD)/views
	@cp $(addprefix $(TOP_VIEWS)/,oitc_top.v oitc_top.lef oitc_top.spef) $(FROZEN_DECAL_TOP_BAD)/views
	@awk '!moved && / \+ PLACED \( [0-9]+ [0-9]+ \) / { match($$0, /\( [0-9]+ /); \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " (x + 54) " "); moved = 1 } { print }' \
	  $(TOP_FINAL)/final.def > $(FROZEN_DECAL_TOP_BAD)/final/final.def
	@! cmp -s $(TOP_FINAL)/final.def $(FROZEN_DECAL_TOP_BAD)/final/final.def || { echo "frozen: the bad DEF was not changed"; exit 1; }
	@! ( $(call frozen_decal_top,$(FROZEN_DECAL_TOP_BAD)) ) || { echo "frozen: the moved instance was not seen"; exit 1; }
	@echo "frozen: the moved instance was seen"

# The top's chain report with the revision's slices: each slice segment takes the length of the
# revision's slice chain, and each chain's length and block count follow.
TOP_ECO_SCAN_REPORT := $(TOP_ECO_OUT)/scan/scan_chains.txt

$(TOP_ECO_SCAN_REPORT): $(TOP_SCAN_REPORT) $(ECO_FINAL)/scan_chains.txt
	@mkdir -p $(@D)
	@awk 'FNR == NR { if ($$1 == "chain") for (i = 1; i < NF; i++) if ($$i == "length") own[$$2] = $$(i + 1); next } \
	  $$1 == "chain" { chain = $$2; blocks = 0; length_at = 0; blocks_at = 0; \
	    for (i = 1; i < NF; i++) { if ($$i == "length") length_at = i + 1; if ($$i == "blocks") blocks_at = i + 1 }; \
	    head = $$0; total = $$length_at; old = $$blocks_at; lines = ""; next } \
	  $$1 ~ /^u_slice/ { if (!(chain in own)) { print "no chain " chain " in the slice report" > "/dev/stderr"; exit 1 } \
	    lines = lines "  " $$1 " " own[chain] "\n"; blocks += own[chain]; next } \
	  { flush(); print } \
	  function flush() { if (head == "") return; n = split(head, field, " "); \
	    field[length_at] = total - old + blocks; field[blocks_at] = blocks; out = field[1]; \
	    for (i = 2; i <= n; i++) out = out " " field[i]; print out; printf "%s", lines; head = "" } \
	  END { flush() }' $(ECO_FINAL)/scan_chains.txt $(TOP_SCAN_REPORT) > $@.partial
	@mv $@.partial $@
