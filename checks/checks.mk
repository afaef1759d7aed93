CHECKS_OUT := $(BUILD)/own_checks$(SIZE_SUFFIX)
CHECKS_SLICE_REPORT ?= $(BUILD)/signoff/$(SLICE_LEVEL)/report.json
CHECKS_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_LEVEL)/report.json
CHECKS_BAD := tests/checks

.PHONY: own-checks own-checks-slice own-checks-top own-checks-bad eco-checks

# The checks read the results as they stand and rebuild nothing. A missing file fails its check, and
# the target fails after every check has run.
own-checks: own-checks-slice own-checks-top

own-checks-slice:
	@status=0; \
	echo "slice: SLVT share"; \
	$(PYTHON) checks/slvt_check.py --def $(SLICE_FINAL)/final.def || status=1; \
	echo "slice: utilisation"; \
	$(PYTHON) checks/utilisation_check.py --plan $(SLICE_FLOORPLAN)/plan.json $(addprefix --lef ,$(SLICE_LEFS)) \
	  --placed $(SLICE_PLACE)/detailed_place.def --final $(SLICE_FINAL)/final.def || status=1; \
	echo "slice: scan chain balance, with the rest of the floorplan check"; \
	$(slice_check) --def $(SLICE_PLACE)/detailed_place.def --legal || status=1; \
	echo "slice: scan chain balance after the chains were stitched again by clock leaf"; \
	$(PYTHON) checks/scan_balance_check.py --chains $(SLICE_CHAINS) --count $(SLICE_SCAN_CHAINS) || status=1; \
	exit $$status

own-checks-top:
	@status=0; \
	echo "top: SLVT share"; \
	$(PYTHON) checks/slvt_check.py --def $(TOP_FINAL)/final.def || status=1; \
	echo "top: scan chain balance"; \
	$(PYTHON) checks/scan_balance_check.py --chains $(TOP_SCAN_REPORT) --count $(TOP_SCAN_CHAINS) \
	  --block-chains $(TOP_SLICE_CHAINS) || status=1; \
	echo "top: static drop of both levels"; \
	$(PYTHON) checks/ir_sum_check.py --slice $(CHECKS_SLICE_REPORT) --top $(CHECKS_TOP_REPORT) || status=1; \
	for mode in func shift; do \
	  echo "top: hold paths that the false paths of $$mode take out"; \
	  $(MAKE) --no-print-directory $(CHECKS_OUT)/exceptions/$$mode.with.txt $(CHECKS_OUT)/exceptions/$$mode.without.txt \
	    && $(PYTHON) checks/exception_check.py --mode $$mode --with $(CHECKS_OUT)/exceptions/$$mode.with.txt \
	      --without $(CHECKS_OUT)/exceptions/$$mode.without.txt --out $(CHECKS_OUT)/exceptions/$$mode.txt || status=1; \
	done; \
	exit $$status

# The decal revision: the slice of the ECO script, and the base top with the revision's slices. Its
# utilisation is held on the base's placement, which the ECO keeps, and printed for the ECO's layout.
CHECKS_ECO_SLICE_REPORT ?= $(BUILD)/signoff/$(SLICE_ECO_LEVEL)/report.json
CHECKS_ECO_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_ECO_LEVEL)/report.json
eco-checks:
	@status=0; \
	echo "slice, decal revision: SLVT share"; \
	$(PYTHON) checks/slvt_check.py --def $(ECO_FINAL)/final.def || status=1; \
	echo "slice, decal revision: utilisation"; \
	$(PYTHON) checks/utilisation_check.py --plan $(SLICE_FLOORPLAN)/plan.json $(addprefix --lef ,$(SLICE_LEFS)) \
	  --placed $(SLICE_PLACE)/detailed_place.def --final $(ECO_FINAL)/final.def || status=1; \
	echo "slice, decal revision: scan chain balance"; \
	$(PYTHON) checks/scan_balance_check.py --chains $(ECO_FINAL)/scan_chains.txt --count $(SLICE_SCAN_CHAINS) || status=1; \
	echo "top, decal revision: scan chain balance"; \
	$(MAKE) --no-print-directory $(TOP_ECO_SCAN_REPORT) && \
	$(PYTHON) checks/scan_balance_check.py --chains $(TOP_ECO_SCAN_REPORT) --count $(TOP_SCAN_CHAINS) \
	  --block-chains $(ECO_FINAL)/scan_chains.txt || status=1; \
	echo "top, decal revision: static drop of both levels"; \
	$(PYTHON) checks/ir_sum_check.py --slice $(CHECKS_ECO_SLICE_REPORT) --top $(CHECKS_ECO_TOP_REPORT) || status=1; \
	for target in eco-report scan-shift-slice-eco scan-shift-slice-eco-cut scan-shift-top-eco reset-x-eco frozen-top-eco frozen-top-eco-bad; do \
	  echo "decal revision: $$target"; $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Hold paths into the pins that a mode's false paths name, on the routed top at the fast corner, with
# the constraints as written ($(1) 0) or without their false paths ($(1) 1); $(2) the constraints.
checks_exception_paths = mkdir -p $(@D) && TOP_STAGE_IN=$(TOP_FINAL)/final.odb EXCEPTION_SPEF=$(TOP_VIEWS)/oitc_top.spef \
  EXCEPTION_SDC=$(2) EXCEPTION_OUT=$(@D) EXCEPTION_DROP=$(1) EXCEPTION_REPORT=$@ \
  $(PNR) flow/top/exception_paths.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

$(CHECKS_OUT)/exceptions/%.with.txt: FORCE
	@$(call checks_exception_paths,0,constraints/oitc_top/$*.sdc)

$(CHECKS_OUT)/exceptions/%.without.txt: FORCE
	@$(call checks_exception_paths,1,constraints/oitc_top/$*.sdc)

# the shift constraints with one more false path, on the scan hops into the first stages
$(CHECKS_OUT)/exceptions/hop.with.txt: FORCE
	@mkdir -p $(@D)
	@cp constraints/oitc_top/shift.sdc $(@D)/hop.sdc
	@echo 'set_false_path -hold -to [get_pins -hierarchical {*u_read_sync*.stage1*/SI}]' >> $(@D)/hop.sdc
	@$(call checks_exception_paths,0,$(@D)/hop.sdc)

# Bad inputs: each case must exit 1 and print its line. The edge cases sit exactly on a bar and
# must pass, so that a bar moved by one step is seen too. The lines are quoted for the shell, so
# none may hold a single quote.
checks_missing := $(CHECKS_OUT)/missing
checks_utilisation = $(PYTHON) checks/utilisation_check.py $(addprefix --lef ,$(SLICE_LEFS)) \
  --plan $(CHECKS_BAD)/utilisation_plan.json
checks_ir = $(PYTHON) checks/ir_sum_check.py --slice $(CHECKS_BAD)/ir_slice.json
checks_scan = $(PYTHON) checks/scan_balance_check.py --block-chains $(CHECKS_BAD)/scan_slice.txt
checks_top_floorplan = $(PYTHON) checks/top_floorplan_check.py --lef $(CHECKS_BAD)/slice_outline.lef \
  --def $(CHECKS_BAD)/top_channel_13um.def

# eight SLVT cells of 25 (edge), then nine, where the uncounted physical cells would have made it 27%
checks_slvt_edge = $(PYTHON) checks/slvt_check.py --def $(CHECKS_BAD)/slvt_edge.def
checks_slvt_edge_line = pass  slvt_edge: SLVT 32.0% of cells (8 of 25)
checks_slvt_edge_exit = 0
checks_slvt_over = $(PYTHON) checks/slvt_check.py --def $(CHECKS_OUT)/slvt_over.def
checks_slvt_over_line = FAIL  slvt_edge: SLVT 36.0% of cells (9 of 25)
# one component more declared than listed
checks_slvt_count = $(PYTHON) checks/slvt_check.py --def $(CHECKS_OUT)/slvt_count.def
checks_slvt_count_line = 34 components read of the 35 declared
# no DEF
checks_slvt_missing = $(PYTHON) checks/slvt_check.py --def $(checks_missing)
checks_slvt_missing_line = could not read
# cells and taps over 54% of the core, and under it without the taps
checks_utilisation_over = $(checks_utilisation) --placed $(CHECKS_BAD)/utilisation_over.def
checks_utilisation_over_line = FAIL  placed: utilisation 55.2%
# a flop and a buffer fewer, under 50%
checks_utilisation_low = $(checks_utilisation) --placed $(CHECKS_OUT)/utilisation_low.def
checks_utilisation_low_line = FAIL  placed: utilisation 49.0%
# a placed slice within the bar and no final DEF for the figure printed alongside
checks_utilisation_no_final = $(checks_utilisation) --placed $(CHECKS_OUT)/utilisation_within.def --final $(checks_missing)
checks_utilisation_no_final_line = FAIL  final: could not read
# a floorplan of another die
checks_utilisation_die = $(PYTHON) checks/utilisation_check.py $(addprefix --lef ,$(SLICE_LEFS)) \
  --plan $(CHECKS_OUT)/utilisation_plan_wide.json --placed $(CHECKS_OUT)/utilisation_within.def
checks_utilisation_die_line = is not the floorplan
# VDD at 1.5% in the slice and 1.5% (edge) or 1.55% in the top
checks_ir_edge = $(checks_ir) --top $(CHECKS_OUT)/ir_top_edge.json
checks_ir_edge_line = pass  VDD: 3.000%
checks_ir_edge_exit = 0
checks_ir_over = $(checks_ir) --top $(CHECKS_BAD)/ir_top_over.json
checks_ir_over_line = FAIL  VDD: 3.050%
# the top's report has no VSS item
checks_ir_no_vss = $(checks_ir) --top $(CHECKS_BAD)/ir_top_no_vss.json
checks_ir_no_vss_line = (no drop/VSS item)
# the top's VSS drop reads NaN
checks_ir_unparsed = $(checks_ir) --top $(CHECKS_BAD)/ir_top_unparsed.json
checks_ir_unparsed_line = drop/VSS reads
# no top report
checks_ir_missing = $(checks_ir) --top $(checks_missing)
checks_ir_missing_line = FAIL  top: could not read
# the two reports given the other way round
checks_ir_swapped = $(PYTHON) checks/ir_sum_check.py --slice $(CHECKS_BAD)/ir_top_over.json --top $(CHECKS_BAD)/ir_slice.json
checks_ir_swapped_line = report of oitc_top
# top chains of 19 with chain 5 at 20, 5.3% of the shortest (5.0% of the longest)
checks_scan_unbalanced = $(checks_scan) --chains $(CHECKS_BAD)/scan_top_unbalanced.txt --count 8
checks_scan_unbalanced_line = FAIL  balance: 19 to 20 registers
# one register more in every chain, 20 and 21, exactly 5% (edge)
checks_scan_edge = $(checks_scan) --chains $(CHECKS_OUT)/scan_top_edge.txt --count 8
checks_scan_edge_line = pass  balance: 20 to 21 registers
checks_scan_edge_exit = 0
# nine scan outputs expected of eight chains
checks_scan_outputs = $(checks_scan) --chains $(CHECKS_OUT)/scan_top_edge.txt --count 9
checks_scan_outputs_line = FAIL  outputs: 8 chains
# the slice's chain 7 one register shorter than the top's report took it to be
checks_scan_block_length = $(PYTHON) checks/scan_balance_check.py --chains $(CHECKS_OUT)/scan_top_edge.txt --count 8 \
  --block-chains $(CHECKS_OUT)/scan_slice_short7.txt
checks_scan_block_length_line = FAIL  chain 7 to scan_out[7]
# the slice's chain 7 stated one register longer than it lists
checks_scan_block_header = $(PYTHON) checks/scan_balance_check.py --chains $(CHECKS_OUT)/scan_top_edge.txt --count 8 \
  --block-chains $(CHECKS_OUT)/scan_slice_long7.txt
checks_scan_block_header_line = FAIL  block chain 7
# The built slice's report with chain 7 stated 6% longer, in the floorplan check that holds the
# slice's chains to the balance. The later --chains replaces the one that slice_check names.
checks_slice_unbalanced = $(slice_check) --def $(SLICE_PLACE)/detailed_place.def \
  --chains $(CHECKS_OUT)/slice_chain7_long.txt
checks_slice_unbalanced_line = FAIL scan chains of
# u_slice1 placed 13 um east of u_slice0
checks_channel_def = $(checks_top_floorplan) --settings $(TOP_SETTINGS)
checks_channel_def_line = FAIL  channels: u_slice0 to u_slice1 13.000 um
# the floorplan settings with a channel of 13 um
checks_channel_settings = $(checks_top_floorplan) --settings $(CHECKS_OUT)/settings_channel_13um.toml
checks_channel_settings_line = FAIL  settings: channel 13.0 um

CHECKS_BAD_CASES := slvt_edge slvt_over slvt_count slvt_missing \
  utilisation_over utilisation_low utilisation_no_final utilisation_die \
  ir_edge ir_over ir_no_vss ir_unparsed ir_missing ir_swapped \
  scan_unbalanced scan_edge scan_outputs scan_block_length scan_block_header slice_unbalanced \
  channel_def channel_settings exception_hop

# a false path on the scan hops into the first stages, in shift
checks_exception_hop = $(MAKE) --no-print-directory $(CHECKS_OUT)/exceptions/hop.with.txt \
  $(CHECKS_OUT)/exceptions/shift.without.txt && $(PYTHON) checks/exception_check.py --mode shift \
  --with $(CHECKS_OUT)/exceptions/hop.with.txt --without $(CHECKS_OUT)/exceptions/shift.without.txt \
  --out $(CHECKS_OUT)/exceptions/hop.txt
checks_exception_hop_line = FAIL scan hop out of timing

checks_bad_case = $(checks_$(1)) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
  if test $$status -eq $(or $(checks_$(1)_exit),1) && grep -qF -- '$(checks_$(1)_line)' $(CHECKS_OUT)/$(1).log; \
  then echo "$(1): exit $$status, $$(grep -F -m1 -- '$(checks_$(1)_line)' $(CHECKS_OUT)/$(1).log)"; \
  else cat $(CHECKS_OUT)/$(1).log; echo "MISSED $(1): exit $$status, no line with '$(checks_$(1)_line)'"; missed=1; fi;

# inputs derived from the committed ones and from the built slice
own-checks-bad:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(checks_missing)
	@sed 's/u_logic_0 INVx1_ASAP7_75t_R/u_logic_0 INVx1_ASAP7_75t_SL/' $(CHECKS_BAD)/slvt_edge.def > $(CHECKS_OUT)/slvt_over.def
	@sed 's/^COMPONENTS 34 ;/COMPONENTS 35 ;/' $(CHECKS_BAD)/slvt_edge.def > $(CHECKS_OUT)/slvt_count.def
	@sed 's/6.48, 2.16/6.75, 2.16/' $(CHECKS_BAD)/utilisation_plan.json > $(CHECKS_OUT)/utilisation_plan_wide.json
	@sed -e '/flop_9 /d' -e 's/^COMPONENTS 22 ;/COMPONENTS 21 ;/' $(CHECKS_BAD)/utilisation_over.def \
	  > $(CHECKS_OUT)/utilisation_within.def
	@sed -e '/buffer_1 /d' -e 's/^COMPONENTS 21 ;/COMPONENTS 20 ;/' $(CHECKS_OUT)/utilisation_within.def \
	  > $(CHECKS_OUT)/utilisation_low.def
	@sed 's/"1.55 %/"1.5 %/' $(CHECKS_BAD)/ir_top_over.json > $(CHECKS_OUT)/ir_top_edge.json
	@awk '$$1 == "chain" { $$6 += 1; $$10 += 1; print; print "  u_intake.spare_" $$2 "$$_DFF_P_"; next } { print }' \
	  $(CHECKS_BAD)/scan_top_unbalanced.txt > $(CHECKS_OUT)/scan_top_edge.txt
	@awk '$$1 == "chain" { skip = $$2 == 7; if (skip) $$6 -= 1 } skip && $$1 != "chain" && !dropped { dropped = 1; next } { print }' \
	  $(CHECKS_BAD)/scan_slice.txt > $(CHECKS_OUT)/scan_slice_short7.txt
	@awk '$$1 == "chain" && $$2 == 7 { $$6 += 1 } { print }' $(CHECKS_BAD)/scan_slice.txt > $(CHECKS_OUT)/scan_slice_long7.txt
	@sed -E 's/^channel = .*/channel = 13.0/' $(TOP_SETTINGS) > $(CHECKS_OUT)/settings_channel_13um.toml
	@awk '$$1 == "chain" && $$2 == 7 { $$6 = int($$6 * 1.06) + 1 } { print }' $(SLICE_PLACE)/scan_chains.txt \
	  > $(CHECKS_OUT)/slice_chain7_long.txt
	@missed=0; $(foreach case,$(CHECKS_BAD_CASES),$(call checks_bad_case,$(case))) exit $$missed
