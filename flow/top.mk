# the size's own paths, as for the slice: not from the environment, which a make of the other size
# may have filled
TOP_NETLIST := $(BUILD)/$(TOP_LEVEL)/synth/synth.v
TOP_SDC ?= constraints/oitc_top/func.sdc
TOP_FLOORPLAN := $(BUILD)/$(TOP_LEVEL)/floorplan
TOP_PLACE := $(BUILD)/$(TOP_LEVEL)/place
TOP_ABSTRACT := $(BUILD)/$(TOP_LEVEL)/abstract

# kit views: slow corner, the Vt flavours of synthesis
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_VTS ?= R L
TOP_SRAMS := fakeram7_256x32 fakeregfile_128x64
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIBS := $(foreach vt,$(TOP_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lib/NLDM/$(sram).lib)
TOP_RC_TCL := $(TOP_PLATFORM)/setRC.tcl
TOP_TRACKS_TCL := $(TOP_PLATFORM)/openRoad/make_tracks.tcl
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# slice abstract, written from the slice's placed database, or given as a file
TOP_SLICE_DB ?= $(BUILD)/$(SLICE_LEVEL)/place/detailed_place.odb
TOP_SLICE_VIEW_LEFS := $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef
TOP_SLICE_LEF ?= $(TOP_ABSTRACT)/oitc_slice.lef
TOP_MACRO_LEFS := $(foreach sram,$(TOP_SRAMS),$(TOP_PLATFORM)/lef/$(sram).lef) $(TOP_SLICE_LEF)

# floorplan and pins: sizes, layers and grid in flow/top/settings.toml
TOP_SETTINGS := flow/top/settings.toml
TOP_GEOMETRY := $(TOP_FLOORPLAN)/geometry.tcl
TOP_PINS := $(TOP_FLOORPLAN)/pins.tcl

# pictures
TOP_PICTURE_WIDTH := 2400

# scan: mux-D registers after the floorplan, stitched by location into the slices' chains after a
# seed placement; the slices' chain lengths come from the slice's stitching report
TOP_SCAN := $(BUILD)/$(TOP_LEVEL)/scan
TOP_SLICE_CHAINS := $(BUILD)/$(SLICE_LEVEL)/cts/scan_chains.txt
TOP_SCAN_REPORT := $(TOP_SCAN)/scan_chains.txt
TOP_SCAN_FROM := ^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$$
TOP_SCAN_TO := SDFHx\1_ASAP7_75t_\2
TOP_SCAN_CHAINS := 8
TOP_SCAN_BAND := 2.16
TOP_SCAN_LOCKUP := DLLx1_ASAP7_75t_R
TOP_SCAN_END_BUFFER := BUFx2_ASAP7_75t_R
TOP_SCAN_END_INVERTER := INVx2_ASAP7_75t_R
TOP_SCAN_TREE_BUFFER := BUFx4_ASAP7_75t_R
TOP_SCAN_TREE_FANOUT := 24
TOP_BUFFER_CELLS := ^(BUF|HB)
TOP_INVERTER_CELLS := ^INV

# corners after placement: setup at SS, hold at FF, the slice by its own views
TOP_FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(TOP_LIBS))
TOP_SLICE_VIEWS ?= $(BUILD)/$(SLICE_LEVEL)/views
TOP_SLICE_LIB_SLOW := $(TOP_SLICE_VIEWS)/oitc_slice.ss.lib
TOP_SLICE_LIB_FAST := $(TOP_SLICE_VIEWS)/oitc_slice.ff.lib
TOP_SLICE_CLOCK_FAST := $(TOP_SLICE_VIEWS)/oitc_slice.ff.clock
TOP_SLICE_LIB_TIME_SCALE := 1

# clock trees: own trunks and slice branches of BUFx16f every 160 um, the tree builder below them;
# the slice's insertion comes from its slow view, or is taken as 200 ps where the view is left out
# (TOP_SLICE_LIB_SLOW= on the command line)
TOP_CTS := $(BUILD)/$(TOP_LEVEL)/cts
TOP_CTS_WIRE_LAYER := M5
TOP_CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_R
TOP_CTS_TRUNK_STEP := 160
TOP_CTS_TRUNK_LAYERS := M6-M7
TOP_CTS_BRANCH_SIZES := BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
TOP_CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
TOP_CTS_TOLERANCE := 3
TOP_CTS_DELAY_STEP := 25
TOP_CTS_SLICE_INSERTION := 200
# The clock gates of the registers that capture input ports are clocked ahead of the others. These
# registers are a third of all, so the mean moves with them: 50 ps here leaves them 35 to 50 ps
# ahead, inside the 5% of the period that sign-off allows at port registers.
TOP_CTS_PORT_ADVANCE := 50
TOP_CTS_MAX_SKEW := 30
TOP_CTS_CLUSTER_SIZE := 30
TOP_CTS_CLUSTER_DIAMETER := 60
TOP_CTS_SETUP_MARGIN := 0
# slew and load kept this many percent inside their limits after the tree, for what routing adds
TOP_CTS_SLEW_MARGIN := 10
TOP_CTS_HOLD_MARGIN := 0
TOP_CTS_HOLD_BUFFER_PERCENT := 100

# global route and its repair; the stage report carries the demand across the bands
TOP_ROUTE := $(BUILD)/$(TOP_LEVEL)/route
TOP_ROUTE_SETUP_MARGIN := 0
TOP_ROUTE_HOLD_MARGIN := 0
# Hold repair on global routes mends the ends that miss and pads no others (it had put 1,548 cells
# on ends that met, for two that missed); then each delay cell goes out again whose paths keep this
# margin at both corners without it (hold_recovery.tcl)
TOP_ROUTE_HOLD_OPTIONS := $(PNR_HOLD_MISSED_ONLY)
TOP_ROUTE_HOLD_RECOVERY_MARGIN := 15
TOP_ROUTE_ITERATIONS := 64
# rounds of the routed ECO that evens out the slice branches on extracted wires
TOP_ECO_ROUNDS := 2
# hold kept on port paths at FF after routing, with the kit's hold cell and its least delay there
TOP_ECO_PORT_HOLD_MARGIN := 35
TOP_ECO_PORT_HOLD_CELL := HB3xp67_ASAP7_75t_R
TOP_ECO_PORT_HOLD_STEP := 25
# hold kept on paths into the slices' inputs at FF after routing
TOP_ECO_SLICE_HOLD_MARGIN := 30
# and no input changes before the slice's least input delay after its registers' clock, with a margin:
# against this flow's extraction, flat timing on sign-off's parasitics put u_slice1's clock pin 11 ps
# later and its earliest input 7 ps sooner (Top hold, run 2)
TOP_ECO_SLICE_LEAST_INPUT := $(if $(SLICE_PORT_BUDGETS),$(word 2,$(SLICE_PORT_BUDGETS)),20)
TOP_ECO_SLICE_LEAST_MARGIN := 25
# and every other end, on extracted wires at FF
TOP_ECO_HOLD_MARGIN := 5
# the buffer that takes a long wire from a driver with no larger size
TOP_ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_R
# the cells' own slew limit at SS, and the share of it kept in hand after routing
TOP_ECO_SLEW_LIMIT := 320
TOP_ECO_SLEW_MARGIN := 10

# GDS: every cell and block from its own layout, the slice's once it has one; the SRAMs have none.
# Pins stream on datatype 251 alone, and are copied to the drawn datatype that the deck traces.
TOP_SLICE_GDS ?= $(BUILD)/$(SLICE_LEVEL)/final/final.gds
TOP_GDS_LAYOUTS := $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)
TOP_GDS_TECH := $(TOP_PLATFORM)/KLayout/asap7.lyt
TOP_GDS_EMPTY := ^(fakeram7_|fakeregfile_)$(if $(TOP_SLICE_GDS),,|^oitc_slice$$)
TOP_GDS_PIN_COPY := 251 0

# hand-off views of the routed top
TOP_VIEWS := $(BUILD)/$(TOP_LEVEL)/views
TOP_RCX_RULES := $(TOP_PLATFORM)/rcx_patterns.rules
TOP_PHYSICAL_CELLS := TAPCELL* DECAP* FILLER*

# every row filled, in each Vt's own cells: decaps where they fit, the half-site filler elsewhere
TOP_FINAL := $(BUILD)/$(TOP_LEVEL)/final
TOP_FILL_CELLS := $(foreach vt,$(TOP_VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5, \
  $(cell)_ASAP7_75t_$(vt)))

# Every input port needs hold delay: port delays refer to one register's clock pin, and the derates
# apply to the whole tree on both sides with no common path credited. The kit's two longest delay
# cells, barred with the other fractional cells, give the most delay for each cell and each um2.
TOP_HOLD_CELLS := HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

export TOP_NETLIST TOP_SDC TOP_TECH_LEF TOP_CELL_LEFS TOP_MACRO_LEFS TOP_LIBS TOP_RC_TCL TOP_TRACKS_TCL
export TOP_DONT_USE TOP_GEOMETRY TOP_PINS
export TOP_SLICE_CHAINS TOP_SCAN_REPORT TOP_SCAN_FROM TOP_SCAN_TO TOP_SCAN_CHAINS TOP_SCAN_BAND TOP_SCAN_LOCKUP
export TOP_SCAN_END_BUFFER TOP_SCAN_END_INVERTER TOP_SCAN_TREE_BUFFER TOP_SCAN_TREE_FANOUT
export TOP_BUFFER_CELLS TOP_INVERTER_CELLS
export TOP_FAST_LIBS TOP_SLICE_LIB_SLOW TOP_SLICE_LIB_FAST TOP_SLICE_CLOCK_FAST TOP_SLICE_LIB_TIME_SCALE
export TOP_CTS_WIRE_LAYER TOP_CTS_TRUNK_BUFFER TOP_CTS_TRUNK_STEP TOP_CTS_TRUNK_LAYERS TOP_CTS_BRANCH_SIZES TOP_CTS_DELAY_BUFFER
export TOP_CTS_TOLERANCE TOP_CTS_PORT_ADVANCE TOP_CTS_DELAY_STEP TOP_CTS_SLICE_INSERTION TOP_CTS_MAX_SKEW TOP_CTS_CLUSTER_SIZE TOP_CTS_CLUSTER_DIAMETER
export TOP_ROUTE_SETUP_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_ROUTE_HOLD_RECOVERY_MARGIN TOP_ROUTE_HOLD_OPTIONS TOP_ROUTE_ITERATIONS TOP_ECO_ROUNDS TOP_ECO_SLEW_LIMIT TOP_ECO_SLEW_MARGIN
export TOP_ECO_PORT_HOLD_MARGIN TOP_ECO_PORT_HOLD_CELL TOP_ECO_PORT_HOLD_STEP TOP_ECO_SLICE_HOLD_MARGIN TOP_ECO_SLICE_LEAST_INPUT TOP_ECO_SLICE_LEAST_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_SLEW_BUFFER TOP_FILL_CELLS TOP_RCX_RULES TOP_PHYSICAL_CELLS
export TOP_CTS_SETUP_MARGIN TOP_CTS_SLEW_MARGIN TOP_CTS_HOLD_MARGIN TOP_CTS_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS

# The four-slot settings. They stand apart because every TOP_ variable enters the stage stamps, and the
# three-slot top must build as it did. The wider slice put fifo0's pins across M3 and M5 tracks, and
# 314 router violations stayed beside its supply rails (Four-slot top routing, run 1).
ifeq ($(SLOTS),4)
TOP_FLOORPLAN_OPTIONS := --tracks $(TOP_TRACKS_TCL)
# Sign-off holds every port register within 55.6 ps of the mean clock arrival at SS, midway between
# early and late, and release 1.0 kept 37.1 ps. The global-route stage and the routed ECO delay the
# port clock gates that come sooner than this many ps of late arrival before the mean, which is about
# 32 ps midway.
TOP_CTS_PORT_SKEW := 34
# Hold kept at FF on paths from clk's ports into the top's own registers, on global routes and after
# routing. These read within 2.5 ps of sign-off's extraction (Four-slot top routing, run 1).
TOP_ECO_PORT_REGISTER_HOLD_MARGIN := 10
# The tree builder took hold repair's delay cells for clock buffers, which the hold census counts as
# cells of no known step, and the recovery on global routes took out over 1,000 cells, after which the
# tool no longer logs the removals that the census reads.
TOP_CTS_BARRED_CELLS := $(TOP_HOLD_CELLS)
TOP_ROUTE_HOLD_RECOVERY_BATCH := 100
export TOP_CTS_PORT_SKEW TOP_ECO_PORT_REGISTER_HOLD_MARGIN TOP_CTS_BARRED_CELLS TOP_ROUTE_HOLD_RECOVERY_BATCH
endif

# stages after placement stamp their own settings on top of these, so that a change there leaves
# the floorplan and placement as they are
TOP_LATER_SETTINGS := TOP_LATER_SETTINGS TOP_CORNER_FILES TOP_SCAN_% TOP_SLICE_CHAINS TOP_BUFFER_CELLS TOP_INVERTER_CELLS TOP_FAST_LIBS \
  TOP_SLICE_VIEWS TOP_SLICE_LIB_% TOP_HOLD_CELLS TOP_CTS% TOP_ROUTE% TOP_ECO% TOP_FILL_CELLS TOP_FINAL% TOP_VIEWS% TOP_GDS% \
  TOP_SLICE_GDS TOP_RCX_RULES TOP_PHYSICAL_CELLS
top_settings = $(foreach name,$(sort $(filter-out $(TOP_LATER_SETTINGS),$(filter TOP_%,$(.VARIABLES)))),$(name)=$($(name)))
top_settings_with = $(top_settings) $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))
top_run = $(PNR)

define top-tools
	@test -n "$(PNR)" -a -n "$(OPENROAD)" -a -n "$(PYTHON)" \
	  || { echo "top flow: PNR, OPENROAD and PYTHON must be set by the tool settings"; exit 1; }
endef

.PHONY: floorplan-top place-top power-sources-top

# slice abstract
$(TOP_ABSTRACT)/abstract.stamp: $(TOP_SLICE_DB) FORCE
	@$(STAMP) $@ --text "$(TOP_SLICE_VIEW_LEFS)" $(TOP_SLICE_DB) $(TOP_SLICE_DB:.odb=.def) flow/top/abstract.tcl \
	  flow/top/split_supply_pins.py

# The drop analysis draws each pin shape's share of a block's current at the shape's centre, so the
# abstract's M6 straps are cut into one piece for each M5 strap under them, where the slice's own
# current enters them.
$(TOP_ABSTRACT)/oitc_slice.lef: $(TOP_ABSTRACT)/abstract.stamp
	$(top-tools)
	@echo "top: slice abstract"
	@TOP_SLICE_DB=$(TOP_SLICE_DB) TOP_SLICE_VIEW_LEFS="$(TOP_SLICE_VIEW_LEFS)" TOP_ABSTRACT_LEF=$(TOP_ABSTRACT)/whole.lef \
	  $(top_run) flow/top/abstract.tcl > $(TOP_ABSTRACT)/abstract.log 2>&1 \
	  || { tail -5 $(TOP_ABSTRACT)/abstract.log; exit 1; }
	@$(PYTHON) flow/top/split_supply_pins.py --lef $(TOP_ABSTRACT)/whole.lef --layer M6 --nets VDD VSS \
	  --def $(TOP_SLICE_DB:.odb=.def) --feed-layer M5 --out $@

# floorplan: sizes from the macros' LEFs, pins from the netlist's ports
TOP_FLOORPLAN_FILES := $(TOP_SETTINGS) flow/top/floorplan.py flow/top/pins.py flow/top/layout.py flow/top/floorplan.tcl \
  flow/top/common.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_MACRO_LEFS)

$(TOP_FLOORPLAN)/floorplan.stamp: $(TOP_NETLIST) $(TOP_SLICE_LEF) FORCE
	@$(STAMP) $@ --text "$(top_settings)" $(TOP_FLOORPLAN_FILES)

$(TOP_FLOORPLAN)/floorplan.odb: $(TOP_FLOORPLAN)/floorplan.stamp
	$(top-tools)
	@echo "top: floorplan"
	@$(PYTHON) flow/top/floorplan.py --settings $(TOP_SETTINGS) --lef $(TOP_MACRO_LEFS) --out $(TOP_FLOORPLAN)$(if $(TOP_FLOORPLAN_OPTIONS), $(TOP_FLOORPLAN_OPTIONS))
	@$(PYTHON) flow/top/pins.py --settings $(TOP_SETTINGS) --geometry $(TOP_FLOORPLAN)/geometry.json \
	  --netlist $(TOP_NETLIST) --tracks $(TOP_TRACKS_TCL) --out $(TOP_PINS) --order $(TOP_FLOORPLAN)
	@TOP_STAGE_OUT=$(TOP_FLOORPLAN)/floorplan $(top_run) flow/top/floorplan.tcl \
	  > $(TOP_FLOORPLAN)/floorplan.log 2>&1 || { tail -5 $(TOP_FLOORPLAN)/floorplan.log; exit 1; }

# one session a stage, from the database of the stage before
# $(1) folder, $(2) stage, $(3) stage before, $(4) further files
define top-stage
$(1)/$(2).stamp: $(3).stamp FORCE
	@$$(STAMP) $$@ --text "$$(top_settings)" flow/top/$(2).tcl flow/top/common.tcl $(4) $(3).stamp

$(1)/$(2).odb: $(1)/$(2).stamp $(3).odb
	$$(top-tools)
	@echo "top: $(2)"
	@TOP_STAGE_IN=$(3).odb TOP_STAGE_OUT=$(1)/$(2) TOP_REPORT=$(1)/report.txt \
	  TOP_CONGESTION_REPORT=$(1)/congestion.rpt \
	  $$(top_run) flow/top/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -5 $(1)/$(2).log; exit 1; }
endef

$(eval $(call top-stage,$(TOP_FLOORPLAN),taps,$(TOP_FLOORPLAN)/floorplan))
$(eval $(call top-stage,$(TOP_FLOORPLAN),pdn,$(TOP_FLOORPLAN)/taps))
$(eval $(call top-stage,$(TOP_PLACE),place,$(TOP_FLOORPLAN)/pdn,flow/top/report.tcl))

# feed points for the sign-off's power.sources, read off the grid
$(TOP_FLOORPLAN)/power_sources.toml: $(TOP_FLOORPLAN)/pdn.odb flow/top/power_sources.py flow/top/layout.py $(TOP_SETTINGS)
	$(top-tools)
	@$(PYTHON) flow/top/power_sources.py --settings $(TOP_SETTINGS) --def $(TOP_FLOORPLAN)/pdn.def --out $@ \
	  --vsrc-dir $(TOP_FLOORPLAN)

power-sources-top: $(TOP_FLOORPLAN)/power_sources.toml
	@cat $<

# static drop of the placed top at assumed slice and SRAM powers, an estimate for the grid's design
# the four-slot slice's power, about 20 register files at 4.98 mW at the workload and 10 mW of logic
ESTIMATE_SLICE_POWER := $(if $(filter 4,$(SLOTS)),TOP_SLICE_POWER_W=0.110)

$(TOP_PLACE)/grid_estimate.txt: $(TOP_PLACE)/place.odb $(TOP_FLOORPLAN)/power_sources.toml flow/top/grid_estimate.tcl
	$(top-tools)
	@echo "top: grid estimate"
	@TOP_STAGE_IN=$(TOP_PLACE)/place.odb TOP_VSRC_DIR=$(TOP_FLOORPLAN) $(ESTIMATE_SLICE_POWER) $(top_run) flow/top/grid_estimate.tcl \
	  > $(TOP_PLACE)/grid_estimate.log 2>&1 || { tail -5 $(TOP_PLACE)/grid_estimate.log; exit 1; }
	@grep -E "^(Net|Worstcase IR drop|Percentage drop) *:" $(TOP_PLACE)/grid_estimate.log > $@.new
	@test $$(grep -c "Percentage drop" $@.new) -eq 2 || { echo "top: grid estimate incomplete"; exit 1; }
	@mv $@.new $@
	@cat $@

# pictures
top_picture = QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(1) TOP_PICTURE=$(2) TOP_PICTURE_VIEW=$(3) \
  TOP_PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) $(OPENROAD) -no_splash -gui -exit flow/top/picture.tcl > $(2:.png=.log) 2>&1 \
  || { tail -5 $(2:.png=.log); exit 1; }

$(TOP_FLOORPLAN)/floorplan.png: $(TOP_FLOORPLAN)/pdn.odb flow/top/picture.tcl
	$(top-tools)
	@$(call top_picture,$(TOP_FLOORPLAN)/pdn.def,$@,grid)

$(TOP_PLACE)/top.png: $(TOP_PLACE)/place.odb flow/top/picture.tcl
	$(top-tools)
	@$(call top_picture,$(TOP_PLACE)/place.def,$@,density)

# picture of the routed top for the README ($(PICTURE_DIR)/top.png is this file, committed)
$(TOP_FINAL)/top.png: $(TOP_FINAL)/final.odb flow/top/picture.tcl
	$(top-tools)
	@$(call top_picture,$(TOP_FINAL)/final.def,$@,layout)

.PHONY: picture-top
picture-top: $(TOP_FINAL)/top.png
	mkdir -p $(PICTURE_DIR)
	cp $< $(PICTURE_DIR)/top.png

# floorplan targets on the layout and the settings
top_check = $(PYTHON) checks/top_floorplan_check.py --settings $(TOP_SETTINGS) \
  $(addprefix --lef ,$(TOP_MACRO_LEFS))

floorplan-top: $(TOP_FLOORPLAN)/pdn.odb $(TOP_FLOORPLAN)/power_sources.toml $(TOP_FLOORPLAN)/floorplan.png
	$(top_check) --def $(TOP_FLOORPLAN)/pdn.def

place-top: $(TOP_PLACE)/place.odb $(TOP_PLACE)/top.png $(TOP_PLACE)/grid_estimate.txt
	$(top_check) --def $(TOP_PLACE)/place.def

# stages after placement
# $(1) folder, $(2) stage, $(3) stage before, $(4) further files, $(5) settings that count
define top-late-stage
$(1)/$(2).stamp: $(3).stamp FORCE
	@$$(STAMP) $$@ --text "$$(call top_settings_with,$(5))" flow/top/$(2).tcl flow/top/common.tcl $(4) $(3).stamp

$(1)/$(2).odb: $(1)/$(2).stamp $(3).odb
	$$(top-tools)
	@echo "top: $(2)"
	@TOP_STAGE_IN=$(3).odb TOP_STAGE_OUT=$(1)/$(2) TOP_REPORT=$(1)/$(2).txt \
	  TOP_CONGESTION_REPORT=$(1)/$(2)_congestion.rpt $$(top_run) flow/top/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -5 $(1)/$(2).log; exit 1; }
endef

TOP_SCAN_SETTINGS := TOP_SCAN_% TOP_SLICE_CHAINS TOP_BUFFER_CELLS TOP_INVERTER_CELLS
$(eval $(call top-late-stage,$(TOP_SCAN),scan,$(TOP_FLOORPLAN)/pdn,flow/scan/swap.tcl flow/scan/stitch.tcl \
  flow/scan/blocks.tcl flow/top/scan_options.tcl $(TOP_SLICE_CHAINS) $(TOP_SDC),$(TOP_SCAN_SETTINGS)))

.PHONY: scan cts-top route-top gds-top views-top top
scan: $(TOP_SCAN)/scan.odb

TOP_CTS_SETTINGS := $(TOP_SCAN_SETTINGS) TOP_CTS% TOP_FAST_LIBS TOP_SLICE_LIB_% TOP_HOLD_CELLS
TOP_CORNER_FILES := flow/top/corners.tcl $(TOP_SDC) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
$(eval $(call top-late-stage,$(TOP_CTS),cts,$(TOP_SCAN)/scan,$(TOP_CORNER_FILES) flow/top/clock_tree.tcl \
  flow/top/clock_report.tcl,$(TOP_CTS_SETTINGS)))

cts-top: $(TOP_CTS)/cts.odb
	@cat $(TOP_CTS)/clocks.txt

TOP_ROUTE_SETTINGS := $(TOP_CTS_SETTINGS) TOP_ROUTE%
$(eval $(call top-late-stage,$(TOP_ROUTE),global_route,$(TOP_CTS)/cts,$(TOP_CORNER_FILES) flow/top/clock_tree.tcl \
  flow/top/clock_report.tcl flow/top/report.tcl flow/top/hold_recovery.tcl,$(TOP_ROUTE_SETTINGS) TOP_ECO_PORT_HOLD_MARGIN \
  TOP_ECO_SLICE_HOLD_MARGIN TOP_ECO_PORT_REGISTER_HOLD_MARGIN))
$(eval $(call top-late-stage,$(TOP_ROUTE),detailed_route,$(TOP_ROUTE)/global_route,$(TOP_CORNER_FILES),$(TOP_ROUTE_SETTINGS)))
$(TOP_ROUTE)/eco.stamp: $(TOP_SLICE_CLOCK_FAST)
$(eval $(call top-late-stage,$(TOP_ROUTE),eco,$(TOP_ROUTE)/detailed_route,$(TOP_CORNER_FILES) flow/top/clock_tree.tcl \
  flow/top/clock_report.tcl $(TOP_SLICE_CLOCK_FAST),$(TOP_ROUTE_SETTINGS) TOP_ECO%))

TOP_FINAL_SETTINGS := $(TOP_ROUTE_SETTINGS) TOP_ECO% TOP_FILL_CELLS
$(eval $(call top-late-stage,$(TOP_FINAL),final,$(TOP_ROUTE)/eco,$(TOP_CORNER_FILES) flow/top/clock_tree.tcl \
  flow/top/clock_report.tcl flow/scan/stitch.tcl flow/scan/blocks.tcl flow/top/scan_options.tcl,$(TOP_FINAL_SETTINGS)))

route-top: $(TOP_FINAL)/final.odb
	@cat $(TOP_ROUTE)/global_route.txt $(TOP_ROUTE)/detailed_route.txt $(TOP_ROUTE)/eco.txt $(TOP_FINAL)/final.txt \
	  $(TOP_FINAL)/clocks.txt

$(TOP_FINAL)/final.gds: $(TOP_FINAL)/final.odb flow/top/gds.py $(TOP_GDS_LAYOUTS)
	$(top-tools)
	@echo "top: gds"
	@$(PYTHON) flow/top/gds.py --def $(TOP_FINAL)/final.def --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --layouts $(TOP_GDS_LAYOUTS) --technology $(TOP_GDS_TECH) --top oitc_top \
	  --pin-copy $(TOP_GDS_PIN_COPY) --allow-empty '$(TOP_GDS_EMPTY)' --out $@.partial > $(TOP_FINAL)/gds.log 2>&1 \
	  || { tail -5 $(TOP_FINAL)/gds.log; exit 1; }
	@mv $@.partial $@
	@tail -1 $(TOP_FINAL)/gds.log

$(TOP_VIEWS)/oitc_top.spef: $(TOP_FINAL)/final.odb flow/top/views.tcl $(TOP_CORNER_FILES)
	$(top-tools)
	@echo "top: views"
	@mkdir -p $(TOP_VIEWS)
	@TOP_STAGE_IN=$(TOP_FINAL)/final.odb TOP_VIEWS_DIR=$(TOP_VIEWS) $(top_run) flow/top/views.tcl \
	  > $(TOP_VIEWS)/views.log 2>&1 || { tail -5 $(TOP_VIEWS)/views.log; exit 1; }

# timing views, one corner a session: with several corners loaded every view would take the slow
# corner's clock to output, which hides hold misses in the parent
TOP_VIEWS_CORNERS := ss tt ff
top_view_libs = $(subst _SS_nldm_,_$(1)_nldm_,$(TOP_LIBS)) $(TOP_SLICE_VIEWS)/oitc_slice.$(2).lib

$(TOP_VIEWS)/oitc_top.%.lib: $(TOP_VIEWS)/oitc_top.spef flow/top/timing_view.tcl $(TOP_SLICE_VIEWS)/oitc_slice.%.lib
	$(top-tools)
	@echo "top: $* timing view"
	@TOP_STAGE_IN=$(TOP_FINAL)/final.odb TOP_VIEWS_DIR=$(TOP_VIEWS) TOP_VIEW_CORNER=$* \
	  TOP_VIEW_LIBS="$(call top_view_libs,$(shell echo $* | tr a-z A-Z),$*)" $(top_run) flow/top/timing_view.tcl \
	  > $(TOP_VIEWS)/$*.lib.log 2>&1 || { tail -5 $(TOP_VIEWS)/$*.lib.log; exit 1; }

gds-top: $(TOP_FINAL)/final.gds

views-top: $(TOP_VIEWS)/oitc_top.spef $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS)/oitc_top.$(corner).lib)

top: gds-top views-top $(TOP_FLOORPLAN)/power_sources.toml
	$(top_check) --def $(TOP_FINAL)/final.def
