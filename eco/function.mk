ECO_FUNCTION := $(BUILD)/eco$(SIZE_SUFFIX)/function

.PHONY: decal-ecorun decal-base-fails equiv-decal-off equiv-decal-off-final equiv-decal-on-bad \
  equiv-decal-on-bad-final equiv-decal-rtl equiv-decal-rtl-final equiv-decal-rtl-bad equiv-decal-rtl-bad-final

# zero-delay cell models for the clock gates of the RTL
$(ECO_FUNCTION)/cells.stamp: FORCE
	@$(STAMP) $@ --text "$(SIMS_VTS)" flow/scan/scan_shift.py $(SIMS_CELL_SOURCES)

$(ECO_FUNCTION)/cells/cells.f: $(ECO_FUNCTION)/cells.stamp
	@$(PYTHON) flow/scan/scan_shift.py --models-only --work $(ECO_FUNCTION) --cells $(SIMS_CELL_SOURCES) --flavours "$(SIMS_VTS)"

# a run of the bench on the patched cases: $(1) run folder, $(2) RTL folder, $(3) run name
ECO_BENCH_RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("signoff/designs/oitc_top.json"))["files"])')

define decal-run
	@rm -rf $(ECO_FUNCTION)/$(1) && mkdir -p $(ECO_FUNCTION)/$(1)
	@cp $(ECO_FUNCTION)/cells/cells.f $(ECO_FUNCTION)/$(1)/files.f
	@for file in $(SIMS_MACROS) $(ECO_BENCH_RTL:rtl/%=$(2)/%) tb/oitc_top_tb.sv; do realpath $$file; done >> $(ECO_FUNCTION)/$(1)/files.f
	$(if $(SLOTS_DEFINES),@printf '%s\n' $(addprefix -D,$(SLOTS_DEFINES)) >> $(ECO_FUNCTION)/$(1)/files.f)
	@printf '%s\n' +test=$(3) +cases=$(abspath $(ECO_SOURCE))/$(ECO_CASES) >> $(ECO_FUNCTION)/$(1)/files.f
	@cd $(ECO_FUNCTION)/$(1) && $(SIM_FILELIST) files.f oitc_top_tb > sim.log 2>&1; echo $$? > status
	@grep "^BENCH" $(ECO_FUNCTION)/$(1)/sim.log; echo "$(3) on $(2): simulation exit $$(cat $(ECO_FUNCTION)/$(1)/status)"
endef

define decal-pass
	@test "$$(cat $(ECO_FUNCTION)/$(1)/status)" = 0 && tail -n 1 $(ECO_FUNCTION)/$(1)/sim.log | grep -q "^BENCH PASS$$" \
	  && ! grep -q "^BENCH FAIL" $(ECO_FUNCTION)/$(1)/sim.log
endef

# The run must end on its own and fail on block contents alone: $(1) run folder, $(2) run name,
# $(3) pattern of the expected error lines. The bench's exit code is 0 either way.
define decal-miss
	@log=$(ECO_FUNCTION)/$(1)/sim.log; \
	  grep -q "$(3)" $$log && tail -n 1 $$log | grep -q "^BENCH FAIL $(2): \(stopped after \)*[0-9]* errors$$" \
	  && ! grep "^BENCH FAIL $(2) at" $$log | grep -v "$(3)" | grep -q . \
	  || { echo "$(2) on the base: the run did not fail on the expected blocks alone"; exit 1; }
endef

DECAL_ECO_RTL := $(ECO_RTL)
decal-ecorun: $(ECO_FUNCTION)/cells/cells.f $(ECO_SOURCE)/patched
	$(call decal-run,eco_config,$(DECAL_ECO_RTL),config_decal)
	$(call decal-run,eco_decal,$(DECAL_ECO_RTL),decal)
	$(call decal-pass,eco_config)
	$(call decal-pass,eco_decal)

# The base revision ignores the decal bit. In config_decal only the block of the equal depths behind
# MODE 0x02 (quad 5) may differ, and in decal only block contents.
DECAL_BASE_RTL := rtl
DECAL_BASE_MISS := block tile [0-9]* quad [0-9]* differs at word
decal-base-fails: $(ECO_FUNCTION)/cells/cells.f $(ECO_SOURCE)/patched
	$(call decal-run,base_config,$(DECAL_BASE_RTL),config_decal)
	$(call decal-run,base_decal,$(DECAL_BASE_RTL),decal)
	$(call decal-miss,base_config,config_decal,^BENCH FAIL config_decal at [0-9]*: block tile [0-9]* quad 5 differs at word)
	$(call decal-miss,base_decal,decal,^BENCH FAIL decal at [0-9]*: $(DECAL_BASE_MISS))

# Equivalence with the slice's settings: $(1) folder, $(2) netlist, $(3) value of mode[1] or none,
# $(4) RTL, $(5) hints, $(6) further settings, $(7) "differs" where the check must find a difference.
# A tied netlist is a copy with the mode[1] flop taken out. The netlists are no prerequisites, so that
# no check rebuilds another level's stages, and the stamp fails on a missing one.
ECO_EQUIV_COMMON := $(filter-out hints=%,$(EQUIV_SLICE_COMMON))

# no answer (exit 2) is no pass
eco-differs = > $(1)/equiv.log 2>&1; status=$$?; cat $(1)/equiv.log; \
  test $$status -eq 1 || { echo "equivalence: exit $$status, expected 1 (a difference)"; exit 1; }

define eco-equivalence
$(ECO_FUNCTION)/$(1)/inputs.stamp: $(ECO_SOURCE)/patched FORCE
	@$$(STAMP) $$@ --text "$$(EQUIV) $$(ECO_EQUIV_COMMON) $(6) tie=$(3) $(7)" $(4) $(2) $(5) eco/tie_register.py $$(EQUIV_INPUTS)

$(ECO_FUNCTION)/$(1)/done: $(ECO_FUNCTION)/$(1)/inputs.stamp | $$(SYNTH_LIBS)
	rm -f $$@
	$(if $(3),$$(PYTHON) eco/tie_register.py $(2) $(ECO_FUNCTION)/$(1)/tied.v 'mode[1]' $(3))
	$$(EQUIV) $$(ECO_EQUIV_COMMON) hints=$(5) work=$(ECO_FUNCTION)/$(1) $(6) \
	  netlist=$(if $(3),$(ECO_FUNCTION)/$(1)/tied.v,$(2)) $(4) $(if $(7),$$(call eco-differs,$(ECO_FUNCTION)/$(1)))
	touch $$@
endef

# netlists of the decal revision's own flow, and the base's
ECO_SLICE_SYNTH := $(BUILD)/$(SLICE_ECO_LEVEL)/synth
ECO_SLICE_FINAL := $(BUILD)/$(SLICE_ECO_LEVEL)/final/oitc_slice.v
ECO_SLICE_RTL := $(SYNTH_SLICE_RTL:rtl/%=$(ECO_RTL)/%)
ECO_LAYOUT_SETTINGS := constants=scan_en:0 remove_outputs=scan_out

# the decal bit held at 0 against the base RTL, and at 1, where it must differ
$(eval $(call eco-equivalence,equiv_decal_off,$(ECO_SLICE_SYNTH)/synth.v,0,$(SYNTH_SLICE_RTL),$(ECO_SLICE_SYNTH)/hints))
$(eval $(call eco-equivalence,equiv_decal_off_final,$(ECO_SLICE_FINAL),0,$(SYNTH_SLICE_RTL),$(ECO_SLICE_SYNTH)/hints,$(ECO_LAYOUT_SETTINGS)))
$(eval $(call eco-equivalence,equiv_decal_on_bad,$(ECO_SLICE_SYNTH)/synth.v,1,$(SYNTH_SLICE_RTL),$(ECO_SLICE_SYNTH)/hints,,differs))
$(eval $(call eco-equivalence,equiv_decal_on_bad_final,$(ECO_SLICE_FINAL),1,$(SYNTH_SLICE_RTL),$(ECO_SLICE_SYNTH)/hints,$(ECO_LAYOUT_SETTINGS),differs))

# the patched RTL against the revision's netlists, and against the base netlist, where it must differ
$(eval $(call eco-equivalence,equiv_decal_rtl,$(ECO_SLICE_SYNTH)/synth.v,,$(ECO_SLICE_RTL),$(ECO_SLICE_SYNTH)/hints))
$(eval $(call eco-equivalence,equiv_decal_rtl_final,$(ECO_SLICE_FINAL),,$(ECO_SLICE_RTL),$(ECO_SLICE_SYNTH)/hints,$(ECO_LAYOUT_SETTINGS)))
$(eval $(call eco-equivalence,equiv_decal_rtl_bad,$(SYNTH_SLICE_OUT)/synth.v,,$(ECO_SLICE_RTL),$(SYNTH_SLICE_OUT)/hints,,differs))
$(eval $(call eco-equivalence,equiv_decal_rtl_bad_final,$(SLICE_FINAL)/$(SLICE_TOP).v,,$(ECO_SLICE_RTL),$(SYNTH_SLICE_OUT)/hints,$(ECO_LAYOUT_SETTINGS),differs))

equiv-decal-off: $(ECO_FUNCTION)/equiv_decal_off/done
equiv-decal-off-final: $(ECO_FUNCTION)/equiv_decal_off_final/done
equiv-decal-on-bad: $(ECO_FUNCTION)/equiv_decal_on_bad/done
equiv-decal-on-bad-final: $(ECO_FUNCTION)/equiv_decal_on_bad_final/done
equiv-decal-rtl: $(ECO_FUNCTION)/equiv_decal_rtl/done
equiv-decal-rtl-final: $(ECO_FUNCTION)/equiv_decal_rtl_final/done
equiv-decal-rtl-bad: $(ECO_FUNCTION)/equiv_decal_rtl_bad/done
equiv-decal-rtl-bad-final: $(ECO_FUNCTION)/equiv_decal_rtl_bad_final/done
