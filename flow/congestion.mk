CONGESTION := $(BUILD)/congestion$(SIZE_SUFFIX)
CONGESTION_BAD := $(CONGESTION)/bad
CONGESTION_SLICE_DEF ?= $(BUILD)/$(SLICE_LEVEL)/final/final.def
CONGESTION_SLICE_PLAN ?= $(BUILD)/$(SLICE_LEVEL)/floorplan/plan.json
CONGESTION_TOP_DEF ?= $(BUILD)/$(TOP_LEVEL)/final/final.def
CONGESTION_TOP_GEOMETRY ?= $(BUILD)/$(TOP_LEVEL)/floorplan/geometry.json

.PHONY: congestion congestion-bad

# The reports read the routed layouts as they stand. The DEFs are no prerequisites, so that no
# layout is rebuilt from here, and a missing DEF fails its report instead.
congestion: flow/congestion.py
	@mkdir -p $(CONGESTION)
	@status=0; \
	$(PYTHON) flow/congestion.py --def $(CONGESTION_SLICE_DEF) --plan $(CONGESTION_SLICE_PLAN) \
	  --out $(CONGESTION)/slice.txt && cat $(CONGESTION)/slice.txt || status=1; \
	echo; \
	$(PYTHON) flow/congestion.py --def $(CONGESTION_TOP_DEF) --geometry $(CONGESTION_TOP_GEOMETRY) \
	  --out $(CONGESTION)/top.txt && cat $(CONGESTION)/top.txt || status=1; \
	exit $$status

# bad inputs, each derived from the slice's DEF
congestion_slice = $(PYTHON) flow/congestion.py --plan $(CONGESTION_SLICE_PLAN)

# a region along the die's east edge (edge, must pass), then one 1 nm past it; the die from the plan
congestion_die = $(shell $(PYTHON) -c 'import json; die = json.load(open("$(CONGESTION_SLICE_PLAN)"))["die"]; \
  print(f"{die[2]:g} {die[3]:g} {die[2] + 0.001:g} {die[2]:.3f}")')
congestion_edge = $(congestion_slice) --def $(CONGESTION_SLICE_DEF) --region east=130,0,$(word 1,$(congestion_die)),$(word 2,$(congestion_die))
congestion_edge_line = east: x 130.000 to $(word 4,$(congestion_die)) um
congestion_edge_exit = 0
congestion_outside = $(congestion_slice) --def $(CONGESTION_SLICE_DEF) --region east=130,0,$(word 3,$(congestion_die)),$(word 2,$(congestion_die))
congestion_outside_line = is not inside the die
# a region with three values
congestion_region = $(congestion_slice) --def $(CONGESTION_SLICE_DEF) --region east=130,0,$(word 1,$(congestion_die))
congestion_region_line = is not NAME=X0,Y0,X1,Y1
# every TRACKS statement removed
congestion_no_tracks = $(congestion_slice) --def $(CONGESTION_BAD)/no_tracks.def
congestion_no_tracks_line = no TRACKS statement
# the horizontal M2 tracks removed, the vertical ones kept
congestion_no_m2_rows = $(congestion_slice) --def $(CONGESTION_BAD)/no_m2_rows.def
congestion_no_m2_rows_line = no TRACKS Y for M2
# every horizontal M4 wire turned vertical
congestion_direction = $(congestion_slice) --def $(CONGESTION_BAD)/m4_vertical.def
congestion_direction_line = M4 is taken as horizontal
# one patch with a fifth value
congestion_unparsed = $(congestion_slice) --def $(CONGESTION_BAD)/bad_patch.def
congestion_unparsed_line = unparsed statement
# one net more declared than written
congestion_count = $(congestion_slice) --def $(CONGESTION_BAD)/net_count.def
congestion_count_line = nets read of the
# no DEF
congestion_missing = $(congestion_slice) --def $(CONGESTION_BAD)/missing.def
congestion_missing_line = could not read
# the slice's DEF against the top's floorplan
congestion_floorplan = $(PYTHON) flow/congestion.py --def $(CONGESTION_SLICE_DEF) --geometry $(CONGESTION_TOP_GEOMETRY)
congestion_floorplan_line = is not the floorplan

CONGESTION_BAD_CASES := edge outside region no_tracks no_m2_rows direction unparsed count missing floorplan

congestion_case = $(congestion_$(1)) > $(CONGESTION_BAD)/$(1).log 2>&1; status=$$?; \
  if test $$status -eq $(or $(congestion_$(1)_exit),1) && grep -qF -- '$(congestion_$(1)_line)' $(CONGESTION_BAD)/$(1).log; \
  then echo "$(1): exit $$status, $$(grep -F -m1 -- '$(congestion_$(1)_line)' $(CONGESTION_BAD)/$(1).log)"; \
  else cat $(CONGESTION_BAD)/$(1).log; echo "MISSED $(1): exit $$status, no line with '$(congestion_$(1)_line)'"; missed=1; fi;

congestion-bad: flow/congestion.py
	@test -s $(CONGESTION_SLICE_DEF) || { echo "congestion-bad: no DEF $(CONGESTION_SLICE_DEF)"; exit 1; }
	@mkdir -p $(CONGESTION_BAD)
	@rm -f $(CONGESTION_BAD)/missing.def
	@sed '/^TRACKS /d' $(CONGESTION_SLICE_DEF) > $(CONGESTION_BAD)/no_tracks.def
	@sed '/^TRACKS Y .* LAYER M2 ;/d' $(CONGESTION_SLICE_DEF) > $(CONGESTION_BAD)/no_m2_rows.def
	@sed -E 's/^( *(\+ ROUTED|NEW) M4 \( -?[0-9]+ -?[0-9]+ \) \( )(-?[0-9]+) \* \)/\1* \3 )/' \
	  $(CONGESTION_SLICE_DEF) > $(CONGESTION_BAD)/m4_vertical.def
	@awk '/^NETS / { nets = 1 } nets && !done && sub(/\) RECT \( /, ") RECT ( 1 ") { done = 1 } { print }' \
	  $(CONGESTION_SLICE_DEF) > $(CONGESTION_BAD)/bad_patch.def
	@awk '/^NETS [0-9]+ ;$$/ { $$2 += 1 } { print }' $(CONGESTION_SLICE_DEF) > $(CONGESTION_BAD)/net_count.def
	@missed=0; $(foreach case,$(CONGESTION_BAD_CASES),$(call congestion_case,$(case))) \
	  rm -f $(CONGESTION_BAD)/*.def; exit $$missed
