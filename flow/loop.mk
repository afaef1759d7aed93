# variants and their folders
LOOP := $(BUILD)/loop
LOOP_UNDONE := $(basename $(notdir $(wildcard flow/loop/*.patch)))
LOOP_VARIANTS := frozen $(LOOP_UNDONE)
LOOP_LIB := $(LOOP)/lib
LOOP_SIMS := $(LOOP)/sims
LOOP_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(*(word.split("=")[1] for word in \
  json.load(open("signoff/designs/oitc_top.json"))["bench"]["plusargs"]))')

.PHONY: loop loop-place loop-sim loop-sim-bad loop-signoff loop-revision loop-revision-bad loop-revision-sim \
  loop-revision-sim-bad

loop: loop-sim loop-sim-bad loop-place loop-signoff loop-revision loop-revision-bad loop-revision-sim \
  loop-revision-sim-bad

# the frozen RTL copied, and patched unless it is the frozen variant
define loop-copy
$(LOOP)/$(1)/rtl.stamp: $(wildcard rtl/*.sv) $(wildcard flow/loop/$(1).patch)
	rm -rf $(LOOP)/$(1)/rtl
	mkdir -p $(LOOP)/$(1)
	cp -r rtl $(LOOP)/$(1)/rtl
	$(if $(filter frozen,$(1)),,cd $(LOOP)/$(1) && patch -p1 -s < $(CURDIR)/flow/loop/$(1).patch)
	touch $$@
endef

# Synthesis and placement run by the slice flow's own rules, with the build folder, the sources and
# the netlist moved. The netlist is named, since the slice flow exports the default one.
define loop-place
$(LOOP)/$(1)/oitc_slice/place/detailed_place.odb: $(LOOP)/$(1)/rtl.stamp FORCE
	@$(MAKE) --no-print-directory BUILD=$(LOOP)/$(1) SYNTH_LIB=$(LOOP_LIB) \
	  SLICE_NETLIST=$(LOOP)/$(1)/oitc_slice/synth/synth.v \
	  SYNTH_SLICE_RTL="$(addprefix $(LOOP)/$(1)/,$(SYNTH_SLICE_RTL))" $$@

$(LOOP)/$(1)/paths.txt: $(LOOP)/$(1)/oitc_slice/place/detailed_place.odb flow/loop/loop_paths.tcl \
  flow/slice/common.tcl flow/slice/corners.tcl
	@echo "loop: paths of $(1)"
	@LOOP_STAGE_IN=$$< LOOP_REPORT=$(LOOP)/$(1)/paths.rpt LOOP_SUMMARY=$$@.partial \
	  $(PNR) flow/loop/loop_paths.tcl > $(LOOP)/$(1)/paths.log 2>&1 || { tail -5 $(LOOP)/$(1)/paths.log; exit 1; }
	@mv $$@.partial $$@
	@grep -E "^(into [a-z_]+,all|loop)" $$@
endef

# A run of the top testbench with the copy's RTL, tracing the slice ports every cycle: $(1) the copy,
# $(2) the run. The run is chosen by a plusarg line in the file list.
define loop-sim
$(LOOP)/$(1)/$(2)/status: $(LOOP)/$(1)/rtl.stamp $(LOOP_SIMS)/cells.stamp tb/oitc_top_tb.sv flow/loop/port_trace.sv \
  $(wildcard tests/cases/$(2).*)
	@rm -rf $(LOOP)/$(1)/$(2) && mkdir -p $(LOOP)/$(1)/$(2)
	@cp $(LOOP_SIMS)/cells/cells.f $(LOOP)/$(1)/$(2)/files.f
	@for file in $(SIMS_MACROS) $(addprefix $(LOOP)/$(1)/,$(RESET_X_RTL)) tb/oitc_top_tb.sv flow/loop/port_trace.sv; do \
	  realpath $$$$file; done >> $(LOOP)/$(1)/$(2)/files.f
	@echo "+test=$(2)" >> $(LOOP)/$(1)/$(2)/files.f
	@ln -s $(CURDIR)/tests $(LOOP)/$(1)/$(2)/tests
	@echo "loop: $(2) run of $(1)"
	@cd $(LOOP)/$(1)/$(2) && $(SIM_FILELIST) files.f loop_port_trace > sim.log 2>&1; echo $$$$? > status
endef

$(foreach name,$(LOOP_VARIANTS),$(eval $(call loop-copy,$(name))))
$(foreach name,$(LOOP_VARIANTS),$(eval $(call loop-place,$(name))))
$(foreach name,$(LOOP_VARIANTS),$(foreach run,$(LOOP_BENCH_RUNS),$(eval $(call loop-sim,$(name),$(run)))))
$(eval $(call loop-sim,bypass_left_out,workload))

loop-place: $(foreach name,$(LOOP_VARIANTS),$(LOOP)/$(name)/paths.txt)

# The cell models are made by the simulation flow's own rule in the loop's folder. The guard keeps the
# sub-make from finding this rule again and calling itself without end.
ifneq ($(SIMS),$(LOOP_SIMS))
$(LOOP_SIMS)/cells.stamp: flow/scan/scan_shift.py
	@$(MAKE) --no-print-directory SIMS=$(LOOP_SIMS) $@
endif

# The bench ends a failing run with $finish, so the simulator's exit code is reported but not judged.
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
loop_bench_passed = test "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" && ! grep -q "^BENCH FAIL" $(1)/sim.log

# every run of the reference $(1) and the copies $(2) passes, and each copy's trace equals the reference's
loop_compare = failed=0; for run in $(LOOP_BENCH_RUNS); do \
	  for name in $(1) $(2); do folder=$(LOOP)/$$name/$$run; \
	    echo "loop: $$run, $$name: simulation exit $$(cat $$folder/status), last line '$$(tail -1 $$folder/sim.log)'," \
	      "BENCH FAIL lines $$(grep -c "^BENCH FAIL" $$folder/sim.log), $$(wc -l < $$folder/ports.txt) cycles traced"; \
	    $(call loop_bench_passed,$$folder) && test -s $$folder/ports.txt || failed=1; \
	  done; \
	  for name in $(2); do \
	    if cmp -s $(LOOP)/$$name/$$run/ports.txt $(LOOP)/$(1)/$$run/ports.txt; then \
	      echo "loop: $$run, $$name: ports equal to $(1) in every cycle"; \
	    else echo "loop: $$run, $$name: ports differ: $$(cmp $(LOOP)/$$name/$$run/ports.txt $(LOOP)/$(1)/$$run/ports.txt 2>&1)"; \
	      failed=1; fi; \
	  done; \
	done; test $$failed = 0

loop-sim: $(foreach name,$(LOOP_VARIANTS),$(foreach run,$(LOOP_BENCH_RUNS),$(LOOP)/$(name)/$(run)/status))
	@$(call loop_compare,frozen,$(LOOP_UNDONE))

# The insertion bypass of the frozen RTL taken out (both selects held at 0) must fail the bench and
# the trace comparison.
LOOP_BAD_LINES := bypass4 <= near1_3; bypass_order4 <= near1_3;
$(LOOP)/bypass_left_out/rtl.stamp: $(wildcard rtl/*.sv)
	rm -rf $(LOOP)/bypass_left_out/rtl
	mkdir -p $(LOOP)/bypass_left_out
	cp -r rtl $(LOOP)/bypass_left_out/rtl
	sed -i -e "s/^\( *bypass4\) <= near1_3;$$/\1 <= 1'b0;/" -e "s/^\( *bypass_order4\) <= near1_3;$$/\1 <= 1'b0;/" \
	  $(LOOP)/bypass_left_out/rtl/oitc_lane.sv
	test $$(diff rtl/oitc_lane.sv $(LOOP)/bypass_left_out/rtl/oitc_lane.sv | grep -c "^<") = 2 \
	  || { echo "loop: '$(LOOP_BAD_LINES)' are not two lines of rtl/oitc_lane.sv"; exit 1; }
	touch $@

loop-sim-bad: $(LOOP)/bypass_left_out/workload/status $(LOOP)/frozen/workload/status
	@folder=$(LOOP)/bypass_left_out/workload; \
	  echo "loop: bypass_left_out: simulation exit $$(cat $$folder/status), BENCH FAIL lines $$(grep -c "^BENCH FAIL" $$folder/sim.log)"; \
	  grep -m 3 "^BENCH FAIL" $$folder/sim.log; \
	  cmp $$folder/ports.txt $(LOOP)/frozen/workload/ports.txt | head -1; \
	  grep -q "^BENCH FAIL" $$folder/sim.log && ! grep -q "^BENCH PASS$$" $$folder/sim.log \
	  && test -s $$folder/ports.txt && ! cmp -s $$folder/ports.txt $(LOOP)/frozen/workload/ports.txt \
	  || { echo "loop: the run without the insertion bypass did not fail both checks"; exit 1; }

# the signed-off slice, read in place and never rebuilt from here
LOOP_SIGNOFF := $(LOOP)/$(if $(filter 4,$(SLOTS)),$(SLICE_LEVEL)_)signoff
loop-signoff: flow/loop/loop_paths.tcl
	@test -f $(SLICE_FINAL)/final.odb -a -f $(SLICE_FINAL)/$(SLICE_TOP).ss.spef -a -f $(SLICE_FINAL)/$(SLICE_TOP).ff.spef \
	  || { echo "loop: no signed-off slice in $(SLICE_FINAL)"; exit 1; }
	@mkdir -p $(LOOP_SIGNOFF)
	@echo "loop: paths of the signed-off slice"
	@LOOP_STAGE_IN=$(SLICE_FINAL)/final.odb LOOP_SPEF_FOLDER=$(SLICE_FINAL) LOOP_REPORT=$(LOOP_SIGNOFF)/paths.rpt \
	  LOOP_SUMMARY=$(LOOP_SIGNOFF)/paths.txt.partial $(PNR) flow/loop/loop_paths.tcl > $(LOOP_SIGNOFF)/paths.log 2>&1 \
	  || { tail -5 $(LOOP_SIGNOFF)/paths.log; exit 1; }
	@mv $(LOOP_SIGNOFF)/paths.txt.partial $(LOOP_SIGNOFF)/paths.txt
	@grep -E "^(into (insertion|result_list|result_count|evicted|evicted_valid),all|loop insertion)" $(LOOP_SIGNOFF)/paths.txt

# the current level's slice at placement and after the tree, with placement parasitics at SS
define loop-stage
.PHONY: loop-at-$(1)
loop-at-$(1): $(2) flow/loop/loop_paths.tcl
	@mkdir -p $(LOOP)/$(SLICE_LEVEL)_$(1)
	@echo "loop: paths of $(SLICE_LEVEL) at $(1)"
	@LOOP_STAGE_IN=$(2) $(3) LOOP_REPORT=$(LOOP)/$(SLICE_LEVEL)_$(1)/paths.rpt \
	  LOOP_SUMMARY=$(LOOP)/$(SLICE_LEVEL)_$(1)/paths.txt $$(PNR) flow/loop/loop_paths.tcl \
	  > $(LOOP)/$(SLICE_LEVEL)_$(1)/paths.log 2>&1 || { tail -5 $(LOOP)/$(SLICE_LEVEL)_$(1)/paths.log; exit 1; }
	@grep -E "^(into (insertion|merge),all|loop)" $(LOOP)/$(SLICE_LEVEL)_$(1)/paths.txt
endef

$(eval $(call loop-stage,place,$(SLICE_PLACE)/detailed_place.odb))
$(eval $(call loop-stage,cts,$(SLICE_CTS)/repair.odb,LOOP_CLOCK_TREE=1))

# Revision e02b3fb recoded the stage control of the lane and the slice, and the drain buffer stopped
# storing its present mask. The registers of the two sides do not correspond, so each side's RTL is
# proven against the other side's netlist with free registers, and each netlist against its own RTL.
LOOP_REVISION := e02b3fb
LOOP_REVISION_TOP ?= oitc_slice
LOOP_REVISION_FOLDER := $(LOOP)/revision$(if $(filter-out oitc_slice,$(LOOP_REVISION_TOP)),_$(LOOP_REVISION_TOP))
LOOP_REVISION_SIDES := new old
loop_revision_commit = $(if $(filter new,$(1)),$(LOOP_REVISION),$(LOOP_REVISION)^)
loop_revision_rtl = $(addprefix $(LOOP_REVISION_FOLDER)/$(1)/,$(SYNTH_SLICE_RTL))
loop_revision_equiv = $(EQUIV) top=$(LOOP_REVISION_TOP) libs=$(LOOP_LIB) clocks=clk resets=rst_n reset_cycles=3 \
  netlist=$(LOOP_REVISION_FOLDER)/$(2)/synth/synth.v hints=$(LOOP_REVISION_FOLDER)/$(2)/synth/hints \
  work=$(LOOP_REVISION_FOLDER)/$(3)

$(LOOP_LIB)/libs.stamp:
	@$(MAKE) --no-print-directory SYNTH_LIB=$(LOOP_LIB) $(SYNTH_LIB_NAMES:%=$(LOOP_LIB)/%.lib)
	@touch $@

define loop-revision-side
$(LOOP_REVISION_FOLDER)/$(1)/rtl.stamp:
	rm -rf $(LOOP_REVISION_FOLDER)/$(1) && mkdir -p $(LOOP_REVISION_FOLDER)/$(1)
	git archive $(call loop_revision_commit,$(1)) rtl | tar -x -C $(LOOP_REVISION_FOLDER)/$(1)
	touch $$@

$(LOOP_REVISION_FOLDER)/$(1)/synth/synth.v: $(LOOP_REVISION_FOLDER)/$(1)/rtl.stamp $(LOOP_LIB)/libs.stamp $(SYNTH_INPUTS)
	mkdir -p $$(@D)
	$(SYNTH) top=$(LOOP_REVISION_TOP) out=$$(@D) libs=$(LOOP_LIB) sdc=$(SYNTH_SLICE_SDC) resets=rst_n $(call loop_revision_rtl,$(1)) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	cat $$(@D)/counts.txt
endef

$(foreach side,$(LOOP_REVISION_SIDES),$(eval $(call loop-revision-side,$(side))))

# $(1) the RTL's side, $(2) the netlist's side
define loop-revision-proof
$(LOOP_REVISION_FOLDER)/$(1)_rtl_$(2)_netlist/passed: $(LOOP_REVISION_FOLDER)/$(1)/rtl.stamp \
  $(LOOP_REVISION_FOLDER)/$(2)/synth/synth.v $(EQUIV_INPUTS)
	rm -f $$@
	@echo "loop: RTL of $(call loop_revision_commit,$(1)) against the netlist of $(call loop_revision_commit,$(2))"
	$(call loop_revision_equiv,$(1),$(2),$(1)_rtl_$(2)_netlist) $(call loop_revision_rtl,$(1))
	touch $$@
endef

$(foreach rtl,$(LOOP_REVISION_SIDES),$(foreach netlist,$(LOOP_REVISION_SIDES),\
  $(eval $(call loop-revision-proof,$(rtl),$(netlist)))))

loop-revision: $(foreach rtl,$(LOOP_REVISION_SIDES),$(foreach netlist,$(LOOP_REVISION_SIDES),\
  $(LOOP_REVISION_FOLDER)/$(rtl)_rtl_$(netlist)_netlist/passed))

# The parent with the uncovered-node test taken out of active4 must be found different from the
# revision's netlist, which is exit 1. No answer or a run that could not start fails this target too.
LOOP_REVISION_BAD_FILE := rtl/oitc_lane.sv
LOOP_REVISION_BAD_LINE := active4 <= writes3 && node3\[7:0\] != 8'd0;
LOOP_REVISION_BAD := $(LOOP_REVISION_FOLDER)/bad

# $(1) the parent's folder, $(2) the altered copy's
define loop-revision-altered
$(2)/rtl.stamp: $(1)/rtl.stamp
	rm -rf $(2) && mkdir -p $(2)
	cp -r $(1)/rtl $(2)/rtl
	sed -i "s/^\( *\)$(LOOP_REVISION_BAD_LINE)$$$$/\1active4 <= writes3;/" $(2)/$(LOOP_REVISION_BAD_FILE)
	test $$$$(diff $(1)/$(LOOP_REVISION_BAD_FILE) $(2)/$(LOOP_REVISION_BAD_FILE) | grep -c "^<") = 1 \
	  || { echo "loop: '$(LOOP_REVISION_BAD_LINE)' is not one line of the parent's $(LOOP_REVISION_BAD_FILE)"; exit 1; }
	touch $$@
endef

$(eval $(call loop-revision-altered,$(LOOP_REVISION_FOLDER)/old,$(LOOP_REVISION_BAD)))

loop-revision-bad: $(LOOP_REVISION_BAD)/rtl.stamp $(LOOP_REVISION_FOLDER)/new/synth/synth.v
	@echo "loop: altered RTL of $(LOOP_REVISION)^ against the netlist of $(LOOP_REVISION)"
	@$(call loop_revision_equiv,,new,bad_rtl_new_netlist) $(addprefix $(LOOP_REVISION_BAD)/,$(SYNTH_SLICE_RTL)); \
	  status=$$?; echo "loop: exit $$status"; \
	  test $$status = 1 || { echo "loop: the altered parent was not found different"; exit 1; }

# The same revision traced on every run of the testbench. Each side is the RTL of today with the three
# files that e02b3fb changed taken from that side's commit, so the two sides differ by that commit alone.
LOOP_REVISION_FILES := rtl/oitc_lane.sv rtl/oitc_slice.sv rtl/oitc_slice_drain.sv

define loop-revision-copy
$(LOOP)/revision_$(1)/rtl.stamp: $(wildcard rtl/*.sv)
	rm -rf $(LOOP)/revision_$(1) && mkdir -p $(LOOP)/revision_$(1)
	cp -r rtl $(LOOP)/revision_$(1)/rtl
	for file in $(LOOP_REVISION_FILES); do \
	  git show $(call loop_revision_commit,$(1)):$$$$file > $(LOOP)/revision_$(1)/$$$$file || exit 1; done
	touch $$@
endef

$(foreach side,$(LOOP_REVISION_SIDES),$(eval $(call loop-revision-copy,$(side))))
$(foreach side,$(LOOP_REVISION_SIDES) bad,$(foreach run,$(LOOP_BENCH_RUNS),$(eval $(call loop-sim,revision_$(side),$(run)))))

loop-revision-sim: $(foreach side,$(LOOP_REVISION_SIDES),$(foreach run,$(LOOP_BENCH_RUNS),$(LOOP)/revision_$(side)/$(run)/status))
	@$(call loop_compare,revision_old,revision_new)

# The parent with the same line altered must differ from the revision at the ports in some run.
$(eval $(call loop-revision-altered,$(LOOP)/revision_old,$(LOOP)/revision_bad))

loop-revision-sim-bad: $(foreach side,new bad,$(foreach run,$(LOOP_BENCH_RUNS),$(LOOP)/revision_$(side)/$(run)/status))
	@found=0; for run in $(LOOP_BENCH_RUNS); do folder=$(LOOP)/revision_bad/$$run; \
	  echo "loop: $$run, altered parent: simulation exit $$(cat $$folder/status), BENCH FAIL lines $$(grep -c "^BENCH FAIL" $$folder/sim.log)," \
	    "$$(cmp $$folder/ports.txt $(LOOP)/revision_new/$$run/ports.txt 2>&1 || true)"; \
	  test -s $$folder/ports.txt && ! cmp -s $$folder/ports.txt $(LOOP)/revision_new/$$run/ports.txt && found=1; \
	done; test $$found = 1 || { echo "loop: the altered parent was not found different at the ports"; exit 1; }
