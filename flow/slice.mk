SLICE_TOP := oitc_slice
# Paths of one size are exported to the scripts, and a make of one size that starts a make of the
# other (make signoff) must not hand them down, so the environment does not set them; a command line
# still does.
SLICE_NETLIST := $(BUILD)/$(SLICE_LEVEL)/synth/synth.v
SLICE_SDC ?= constraints/oitc_slice/func.sdc
SLICE_FLOORPLAN := $(BUILD)/$(SLICE_LEVEL)/floorplan
SLICE_PLACE := $(BUILD)/$(SLICE_LEVEL)/place

# kit views: slow corner, the Vt flavours of synthesis
SLICE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SLICE_VTS ?= R L
SLICE_MACRO := fakeregfile_64x64
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SLICE_VTS),$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_PLATFORM)/lef/$(SLICE_MACRO).lef
SLICE_LIBS := $(foreach vt,$(SLICE_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(SLICE_PLATFORM)/lib/NLDM/$(SLICE_MACRO).lib
SLICE_RC_TCL := $(SLICE_PLATFORM)/setRC.tcl
SLICE_TRACKS_TCL := $(SLICE_PLATFORM)/openRoad/make_tracks.tcl
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# floorplan: four SRAMs of 28 um a column with channels between them; with four node slots the
# wires across the two middle columns overflowed M6 at 440 rows (480 routed), with three they route
SLICE_ROWS := $(if $(filter 4,$(SLOTS)),480,440)
SLICE_CORE_MARGIN := 0.54
SLICE_UTILISATION := 0.52
SLICE_STRIP_WEIGHTS := 2 2 1.5
SLICE_MACRO_HALO := 0.54
# 78 SRAM inputs with five BUFx2 (0.073 um2) each need 28 um2 beside a 28 um macro: 2.16 um at half density
SLICE_HOLD_BAND := 2.16
SLICE_HOLD_BAND_DENSITY := 0.5
SLICE_SIGNAL_LAYERS := M2-M6
SLICE_CLOCK_LAYERS := M4-M6

# port budgets of the four-slot slice in ps, read by its constraints: the top's share of each port
# path for flights of up to 280 um, and the least input and output delays from its own top
ifeq ($(SLOTS),4)
SLICE_PORT_BUDGETS := 671 20 -16
export SLICE_PORT_BUDGETS
endif

# pins on the long edges, clear of the M5 straps
SLICE_PIN_LAYER := M5
SLICE_PIN_TRACK := 0.012 0.048
SLICE_PIN_CORNER := 1.0
SLICE_NORTH_PORTS := in_* clk rst_n scan_* drain_req
SLICE_SOUTH_PORTS := drain_valid drain_last drain_data drain_credit free_*

# taps and grid: offset, width, spacing, pitch in um
SLICE_TAP_CELL := TAPCELL_ASAP7_75t_R
SLICE_TAP_DISTANCE := 25
SLICE_M5_STRAPS := 0.3 0.12 0.072 2.7
SLICE_M6_STRAPS := 0.513 0.288 0.096 5.4

# scan
SLICE_SCAN_FROM := ^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$$
SLICE_SCAN_TO := SDFHx\1_ASAP7_75t_\2
SLICE_SCAN_CHAINS := 8
SLICE_SCAN_BAND := 2.16
SLICE_SCAN_END_BUFFER := BUFx2_ASAP7_75t_R
SLICE_SCAN_END_INVERTER := INVx2_ASAP7_75t_R
SLICE_SCAN_TREE_BUFFER := BUFx4_ASAP7_75t_R
SLICE_SCAN_TREE_FANOUT := 24
SLICE_BUFFER_CELLS := ^(BUF|HB)
SLICE_INVERTER_CELLS := ^INV

# placement and report; the drop estimate is at the slow corner's supply
SLICE_PLACE_DENSITY := 0.6
SLICE_SUPPLY_VOLTS := 0.63
SLICE_PICTURE_RESOLUTION := 0.1

export SLICE_TOP SLICE_NETLIST SLICE_SDC SLICE_LEFS SLICE_LIBS SLICE_RC_TCL SLICE_TRACKS_TCL
export SLICE_MACRO SLICE_DONT_USE SLICE_SIGNAL_LAYERS SLICE_CLOCK_LAYERS SLICE_MACRO_HALO
export SLICE_TAP_CELL SLICE_TAP_DISTANCE SLICE_M5_STRAPS SLICE_M6_STRAPS
export SLICE_SCAN_FROM SLICE_SCAN_TO SLICE_SCAN_CHAINS SLICE_SCAN_BAND SLICE_SCAN_END_BUFFER
export SLICE_SCAN_END_INVERTER SLICE_SCAN_TREE_BUFFER SLICE_SCAN_TREE_FANOUT SLICE_PLACE_DENSITY
export SLICE_BUFFER_CELLS SLICE_INVERTER_CELLS SLICE_SUPPLY_VOLTS
export SLICE_PICTURE_RESOLUTION

slice_settings = $(foreach name,$(sort $(filter SLICE_%,$(.VARIABLES))),$(name)=$($(name)))
slice_design_args = --netlist $(SLICE_NETLIST) --top $(SLICE_TOP) $(addprefix --lef ,$(SLICE_LEFS))
slice_run = $(PNR)

# a stage's stamp covers the settings, the stage's files and the stamp of the stage before
define slice-stamp
	@$(STAMP) $@ --text '$(slice_settings)' $(1)
endef

define slice-tools
	@test -n "$(PNR)" -a -n "$(OPENROAD)" -a -n "$(PYTHON)" -a -n "$(STAMP)" \
	  || { echo "slice flow: PNR, OPENROAD, PYTHON and STAMP must be set by the tool settings"; exit 1; }
endef

.PHONY: place floorplan-slice place-slice ci-slice-place

# floorplan, pins, taps and grid
SLICE_FLOORPLAN_FILES := flow/slice/floorplan.py flow/slice/pins.py flow/slice/design.py flow/slice/floorplan.tcl \
  flow/slice/common.tcl $(SLICE_NETLIST) $(SLICE_SDC)

$(SLICE_FLOORPLAN)/floorplan.stamp: $(SLICE_NETLIST) FORCE
	$(call slice-stamp,$(SLICE_FLOORPLAN_FILES))

$(SLICE_FLOORPLAN)/floorplan.odb: $(SLICE_FLOORPLAN)/floorplan.stamp
	$(slice-tools)
	@echo "slice: floorplan"
	@$(OPENROAD) -python -exit flow/slice/floorplan.py $(slice_design_args) --macro $(SLICE_MACRO) \
	  --rows $(SLICE_ROWS) --utilisation $(SLICE_UTILISATION) --strip-weights "$(SLICE_STRIP_WEIGHTS)" \
	  --core-margin $(SLICE_CORE_MARGIN) --halo $(SLICE_MACRO_HALO) --hold-band $(SLICE_HOLD_BAND) \
	  --hold-band-density $(SLICE_HOLD_BAND_DENSITY) --tap-distance $(SLICE_TAP_DISTANCE) \
	  --tap-cell $(SLICE_TAP_CELL) --scan-from '$(SLICE_SCAN_FROM)' --scan-to '$(SLICE_SCAN_TO)' \
	  --out-tcl $(SLICE_FLOORPLAN)/plan.tcl --out-json $(SLICE_FLOORPLAN)/plan.json \
	  > $(SLICE_FLOORPLAN)/plan.log 2>&1 || { tail -5 $(SLICE_FLOORPLAN)/plan.log; exit 1; }
	@$(OPENROAD) -python -exit flow/slice/pins.py $(slice_design_args) --plan $(SLICE_FLOORPLAN)/plan.json \
	  --north "$(SLICE_NORTH_PORTS)" --south "$(SLICE_SOUTH_PORTS)" --layer $(SLICE_PIN_LAYER) \
	  --track "$(SLICE_PIN_TRACK)" --straps "$(SLICE_M5_STRAPS)" --corner-keepout $(SLICE_PIN_CORNER) \
	  --out-tcl $(SLICE_FLOORPLAN)/pins.tcl --out-json $(SLICE_FLOORPLAN)/pins.json \
	  > $(SLICE_FLOORPLAN)/pins.log 2>&1 || { tail -5 $(SLICE_FLOORPLAN)/pins.log; exit 1; }
	@SLICE_PLAN_TCL=$(SLICE_FLOORPLAN)/plan.tcl SLICE_PINS_TCL=$(SLICE_FLOORPLAN)/pins.tcl \
	SLICE_STAGE_OUT=$(SLICE_FLOORPLAN)/floorplan \
	  $(slice_run) flow/slice/floorplan.tcl > $(SLICE_FLOORPLAN)/floorplan.log 2>&1 \
	  || { tail -5 $(SLICE_FLOORPLAN)/floorplan.log; exit 1; }

# one session a stage, from the database of the stage before
# $(1) folder, $(2) stage, $(3) script, $(4) stage before, $(5) further files, $(6) further settings
define slice-stage
$(1)/$(2).stamp: $(4).stamp FORCE
	$$(call slice-stamp,flow/slice/$(3).tcl flow/slice/common.tcl $(5) $(4).stamp)

$(1)/$(2).odb: $(1)/$(2).stamp $(4).odb
	$$(slice-tools)
	@echo "slice: $(2)"
	@SLICE_STAGE_IN=$(4).odb SLICE_STAGE_OUT=$(1)/$(2) $(6) \
	  $$(slice_run) flow/slice/$(3).tcl > $(1)/$(2).log 2>&1 || { tail -5 $(1)/$(2).log; exit 1; }
endef

$(eval $(call slice-stage,$(SLICE_FLOORPLAN),taps,taps,$(SLICE_FLOORPLAN)/floorplan))
$(eval $(call slice-stage,$(SLICE_FLOORPLAN),pdn,pdn,$(SLICE_FLOORPLAN)/taps))

# scan and placement
$(eval $(call slice-stage,$(SLICE_PLACE),scan_swap,scan_swap,$(SLICE_FLOORPLAN)/pdn,flow/scan/swap.tcl))
$(eval $(call slice-stage,$(SLICE_PLACE),global_seed,global_place,$(SLICE_PLACE)/scan_swap,\
  flow/slice/place_checks.tcl,SLICE_GPL_PASS=seed))
$(eval $(call slice-stage,$(SLICE_PLACE),stitch,stitch,$(SLICE_PLACE)/global_seed,\
  flow/scan/swap.tcl flow/scan/stitch.tcl,SLICE_SCAN_REPORT=$(SLICE_PLACE)/scan_chains.txt))
$(eval $(call slice-stage,$(SLICE_PLACE),global,global_place,$(SLICE_PLACE)/stitch,\
  flow/slice/place_checks.tcl,SLICE_GPL_PASS=timing))
$(eval $(call slice-stage,$(SLICE_PLACE),detailed_place,detailed_place,$(SLICE_PLACE)/global))

$(SLICE_PLACE)/report.txt: $(SLICE_PLACE)/detailed_place.odb flow/slice/report.tcl flow/scan/trace.tcl
	$(slice-tools)
	@echo "slice: report"
	@SLICE_STAGE_IN=$< SLICE_REPORT=$@ SLICE_CONGESTION_REPORT=$(SLICE_PLACE)/congestion.rpt \
	  $(slice_run) flow/slice/report.tcl > $(SLICE_PLACE)/report.log 2>&1 \
	  || { tail -5 $(SLICE_PLACE)/report.log; exit 1; }

$(SLICE_PLACE)/slice.png: $(SLICE_PLACE)/detailed_place.odb flow/slice/picture.tcl
	$(slice-tools)
	@echo "slice: picture"
	@QT_QPA_PLATFORM=offscreen SLICE_PICTURE_DEF=$(SLICE_PLACE)/detailed_place.def SLICE_PICTURE=$@ \
	  $(OPENROAD) -exit flow/slice/picture.tcl > $(SLICE_PLACE)/picture.log 2>&1 \
	  || { tail -5 $(SLICE_PLACE)/picture.log; exit 1; }

# netlist of the stitched and placed slice, for equivalence
$(SLICE_PLACE)/global.v: $(SLICE_PLACE)/global.odb flow/slice/netlist.tcl flow/slice/common.tcl
	$(slice-tools)
	@echo "slice: netlist"
	@SLICE_STAGE_IN=$< SLICE_NETLIST_OUT=$@.partial $(slice_run) flow/slice/netlist.tcl > $(SLICE_PLACE)/netlist.log 2>&1 \
	  || { tail -5 $(SLICE_PLACE)/netlist.log; exit 1; }
	@mv $@.partial $@

floorplan-slice: $(SLICE_FLOORPLAN)/pdn.odb

# nets across each wall of register-file columns between two strips, after placement and global route
$(SLICE_PLACE)/crossing.txt: $(SLICE_PLACE)/detailed_place.odb flow/slice/crossing.tcl
	@SLICE_STAGE_IN=$< SLICE_CROSSING_REPORT=$@.partial $(slice_run) flow/slice/crossing.tcl \
	  > $(SLICE_PLACE)/crossing.log 2>&1 || { tail -5 $(SLICE_PLACE)/crossing.log; exit 1; }
	@mv $@.partial $@
	@cat $@

# floorplan and scan targets on the placed slice
slice_check = $(PYTHON) checks/floorplan_check.py --plan $(SLICE_FLOORPLAN)/plan.json \
  --chains $(SLICE_PLACE)/scan_chains.txt --settings flow/slice.mk $(addprefix --lef ,$(SLICE_LEFS))

ci-slice-place: $(SLICE_PLACE)/global.odb
	$(slice-tools)
	$(slice_check) --def $(SLICE_PLACE)/global.def

place: place-slice

place-slice: $(SLICE_PLACE)/report.txt $(SLICE_PLACE)/slice.png
	$(slice-tools)
	$(slice_check) --def $(SLICE_PLACE)/detailed_place.def --legal

# corners: SS for setup, FF for hold, TT for the views; the register files' one view serves all
slice_corner_libs = $(foreach vt,$(SLICE_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*)))) \
  $(SLICE_PLATFORM)/lib/NLDM/$(SLICE_MACRO).lib
SLICE_SS_LIBS := $(call slice_corner_libs,SS)
SLICE_FF_LIBS := $(call slice_corner_libs,FF)
SLICE_TT_LIBS := $(call slice_corner_libs,TT)
SLICE_SHIFT_SDC := constraints/oitc_slice/shift.sdc
SLICE_CTS := $(BUILD)/$(SLICE_LEVEL)/cts
SLICE_ROUTE := $(BUILD)/$(SLICE_LEVEL)/route
SLICE_FINAL := $(BUILD)/$(SLICE_LEVEL)/final
SLICE_VIEWS := $(BUILD)/$(SLICE_LEVEL)/views

# clock tree: BUFx12 root and LVT buffers, estimated on M5 (19 ohm/um against the platform's 51)
SLICE_CLOCK_WIRE_LAYER := M5
SLICE_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
SLICE_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SLICE_CTS_CLUSTER_SIZE := 24
SLICE_CTS_CLUSTER_DIAMETER := 30
SLICE_MACRO_PIN_LAYER := M4
SLICE_MACRO_CLOCK_PINS := rclk wclk
SLICE_MACRO_CLOCK_BUFFER := BUFx16f_ASAP7_75t_L

# repair margins in ps, and the cell between a port and its logic
SLICE_PORT_BUFFER := BUFx2_ASAP7_75t_R
SLICE_SETUP_MARGIN := 10
SLICE_HOLD_MARGIN := 10
# the kit's delay cells, barred elsewhere, give hold repair more delay for each cell and each um2
# than the buffers that it took before
SLICE_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# setup kept in hand on the insertion registers for the decal revision's ECO, which adds about 60 ps
SLICE_REVISION_RESERVE := 60
SLICE_REVISION_RESERVE_PINS := g_lane*.u_lane.result_list*/CLK g_lane*.u_lane.result_count*/CLK \
  g_lane*.u_lane.evicted*/CLK

export SLICE_SS_LIBS SLICE_FF_LIBS SLICE_TT_LIBS SLICE_SHIFT_SDC SLICE_CLOCK_WIRE_LAYER
export SLICE_CTS_ROOT_BUFFER SLICE_CTS_BUFFERS SLICE_CTS_CLUSTER_SIZE SLICE_CTS_CLUSTER_DIAMETER
export SLICE_MACRO_PIN_LAYER SLICE_MACRO_CLOCK_PINS SLICE_MACRO_CLOCK_BUFFER
export SLICE_PORT_BUFFER SLICE_SETUP_MARGIN SLICE_HOLD_MARGIN SLICE_HOLD_CELLS SLICE_REVISION_RESERVE
export SLICE_REVISION_RESERVE_PINS

.PHONY: cts-slice route-slice gds-slice views-slice slice

$(eval $(call slice-stage,$(SLICE_CTS),macro_tracks,macro_tracks,$(SLICE_PLACE)/detailed_place))
$(eval $(call slice-stage,$(SLICE_CTS),cts,cts,$(SLICE_CTS)/macro_tracks,flow/slice/corners.tcl $(SLICE_SHIFT_SDC)))

# chains stitched again by clock leaf once the tree stands: a hop between leaves may lose 5 ps of hold
# against a hop within one, the derates spread a leaf's latency below the shared point by 10.5%, and a
# leaf beyond the tolerance counts 5 um further for each ps
SLICE_SCAN_HOLD_TOLERANCE := 5
SLICE_SCAN_DERATE_SPREAD := 0.105
SLICE_SCAN_LOSS_WEIGHT := 5
SLICE_CHAINS := $(SLICE_CTS)/scan_chains.txt
export SLICE_SCAN_HOLD_TOLERANCE SLICE_SCAN_DERATE_SPREAD SLICE_SCAN_LOSS_WEIGHT

$(eval $(call slice-stage,$(SLICE_CTS),restitch,restitch,$(SLICE_CTS)/cts,\
  flow/slice/corners.tcl flow/scan/stitch.tcl flow/scan/trace.tcl flow/scan/leaf_order.tcl,\
  SLICE_SCAN_REPORT=$(SLICE_CHAINS)))
$(SLICE_CHAINS): $(SLICE_CTS)/restitch.odb
	@test -f $@
$(eval $(call slice-stage,$(SLICE_CTS),repair,repair,$(SLICE_CTS)/restitch,flow/slice/corners.tcl $(SLICE_SHIFT_SDC)))

cts-slice: $(SLICE_CTS)/repair.odb

# routing: the global route is judged before the detailed one starts
# track reserve for pin access, a share of each layer's tracks, kept below the platform's 0.25: with
# that, the 1.35 um channels and bands beside the register files overflowed by a few tracks on M2 and
# M4. M6 keeps all its tracks, since it holds no cell pins and it alone crosses the register files.
# At four node slots the channels are 3.24 um, and the three-slot reserves left M4 and then M2 one
# track short at the foot of the middle pair of columns, where the drain and the lanes' wires cross
# in the band below the register files.
SLICE_ROUTE_ADJUSTMENTS := M2 $(if $(filter 4,$(SLOTS)),0.05,0.1) M3 0.2 M4 $(if $(filter 4,$(SLOTS)),0.1,0.15) M5 0.2 M6 0
SLICE_ROUTE_ITERATIONS := 100
SLICE_ROUTE_SLACK_FLOOR := -20
export SLICE_ROUTE_ADJUSTMENTS SLICE_ROUTE_ITERATIONS SLICE_ROUTE_SLACK_FLOOR

$(eval $(call slice-stage,$(SLICE_ROUTE),global_route,global_route,$(SLICE_CTS)/repair,flow/slice/corners.tcl $(SLICE_SHIFT_SDC)))
$(eval $(call slice-stage,$(SLICE_ROUTE),detailed_route,detailed_route,$(SLICE_ROUTE)/global_route,flow/slice/corners.tcl))

$(SLICE_ROUTE)/crossing.txt: $(SLICE_ROUTE)/global_route.odb flow/slice/crossing.tcl
	@SLICE_STAGE_IN=$< SLICE_CROSSING_REPORT=$@.partial $(slice_run) flow/slice/crossing.tcl \
	  > $(SLICE_ROUTE)/crossing.log 2>&1 || { tail -5 $(SLICE_ROUTE)/crossing.log; exit 1; }
	@mv $@.partial $@
	@cat $@

.PHONY: crossing-slice
crossing-slice: $(SLICE_PLACE)/crossing.txt $(SLICE_ROUTE)/crossing.txt

route-slice: $(SLICE_ROUTE)/detailed_route.odb

# final database, netlist and parasitics; GDS by the layout viewer's stream-out
SLICE_FILL_CELLS := $(foreach vt,$(SLICE_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SLICE_PHYSICAL_CELLS := $(SLICE_FILL_CELLS) $(SLICE_TAP_CELL)
SLICE_RCX_RULES := $(SLICE_PLATFORM)/rcx_patterns.rules
SLICE_GDS_FILES := $(foreach vt,$(SLICE_VTS),$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_KLAYOUT_TECH := $(SLICE_PLATFORM)/KLayout/asap7.lyt
# the register files have no layout of their own and stay black boxes in the GDS
SLICE_GDS_ALLOW_EMPTY := fake.*
export SLICE_FILL_CELLS SLICE_PHYSICAL_CELLS SLICE_RCX_RULES

$(eval $(call slice-stage,$(SLICE_FINAL),final,finish,$(SLICE_ROUTE)/detailed_route,flow/slice/corners.tcl))

$(SLICE_FINAL)/gds.stamp: $(SLICE_FINAL)/final.stamp FORCE
	$(call slice-stamp,flow/slice/gds.py $(SLICE_FINAL)/final.stamp)

$(SLICE_FINAL)/final.gds: $(SLICE_FINAL)/gds.stamp $(SLICE_FINAL)/final.odb
	$(slice-tools)
	@echo "slice: gds"
	@$(PYTHON) flow/slice/gds.py --def $(SLICE_FINAL)/final.def $(addprefix --lef ,$(SLICE_LEFS)) \
	  $(addprefix --gds ,$(SLICE_GDS_FILES)) --technology $(SLICE_KLAYOUT_TECH) --top $(SLICE_TOP) \
	  --allow-empty '$(SLICE_GDS_ALLOW_EMPTY)' --out $@.partial > $(SLICE_FINAL)/gds.log 2>&1 \
	  || { tail -5 $(SLICE_FINAL)/gds.log; exit 1; }
	@mv $@.partial $@

# hand-off views, each in a session of its own
$(SLICE_VIEWS)/views.stamp: $(SLICE_FINAL)/final.stamp FORCE
	$(call slice-stamp,flow/slice/views.tcl flow/slice/corners.tcl $(SLICE_FINAL)/final.stamp)

$(SLICE_VIEWS)/$(SLICE_TOP).%: $(SLICE_VIEWS)/views.stamp $(SLICE_FINAL)/final.odb
	$(slice-tools)
	@echo "slice: view $*"
	@SLICE_VIEW=$(basename $*) SLICE_FINAL_DB=$(SLICE_FINAL)/final SLICE_VIEW_FOLDER=$(SLICE_VIEWS) \
	  $(slice_run) flow/slice/views.tcl > $(SLICE_VIEWS)/$*.log 2>&1 || { tail -5 $(SLICE_VIEWS)/$*.log; exit 1; }

# each timing view's session also writes the registers' mean clock latency at its corner
$(SLICE_VIEWS)/$(SLICE_TOP).%.clock: $(SLICE_VIEWS)/$(SLICE_TOP).%.lib
	@test -f $@ || { echo "slice: $@ was not written with its view"; exit 1; }

gds-slice: $(SLICE_FINAL)/final.gds

views-slice: $(SLICE_VIEWS)/$(SLICE_TOP).lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/$(SLICE_TOP).$(corner).lib \
  $(SLICE_VIEWS)/$(SLICE_TOP).$(corner).clock)

slice: route-slice gds-slice views-slice scan-shift-slice scan-shift-slice-cut

# scan shift of the routed netlist through every chain
SLICE_CELL_MODELS := $(wildcard $(SLICE_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SLICE_SCAN_SHIFT := $(BUILD)/$(SLICE_LEVEL)/scan_shift
slice_scan_shift = $(PYTHON) flow/scan/scan_shift.py --netlist $(SLICE_FINAL)/$(SLICE_TOP).v --top $(SLICE_TOP) \
  --chains $(SLICE_CHAINS) --cells $(SLICE_CELL_MODELS) --flavours "$(SLICE_VTS)" \
  --macro-model macros/$(SLICE_MACRO).v --clock clk --tie rst_n=1 --sim "$(SIM_FILELIST)"

.PHONY: scan-shift-slice scan-shift-slice-cut
scan-shift-slice: $(SLICE_FINAL)/final.odb
	$(slice_scan_shift) --work $(SLICE_SCAN_SHIFT)/good

# the same check on a netlist with chain 3 cut, which it must fail
scan-shift-slice-cut: $(SLICE_FINAL)/final.odb
	! $(slice_scan_shift) --work $(SLICE_SCAN_SHIFT)/cut --cut 3

# picture of the routed slice for the README ($(PICTURE_DIR)/slice.png is this file, committed)
$(SLICE_FINAL)/slice.png: $(SLICE_FINAL)/final.odb flow/slice/picture.tcl
	@echo "slice: routed picture"
	@QT_QPA_PLATFORM=offscreen SLICE_PICTURE_DEF=$(SLICE_FINAL)/final.def SLICE_PICTURE=$@ SLICE_PICTURE_RESOLUTION=0.2 \
	  $(OPENROAD) -exit flow/slice/picture.tcl > $(SLICE_FINAL)/picture.log 2>&1 \
	  || { tail -5 $(SLICE_FINAL)/picture.log; exit 1; }

.PHONY: picture-slice
picture-slice: $(SLICE_FINAL)/slice.png
	mkdir -p $(PICTURE_DIR)
	convert $< -resize 560x -colors 64 PNG8:$(PICTURE_DIR)/slice.png
