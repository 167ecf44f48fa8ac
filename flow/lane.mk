LANE := $(BUILD)/tfu_lane
LANE_RTL ?= rtl/tfu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC ?= constraints/tfu_lane_func.sdc
COMMON_TCL := flow/common/platform.tcl flow/common/load.tcl

LANE_PIN_PLAN ?=
LANE_ENV := DESIGN=tfu_lane BUILD_DIR=$(LANE) SDC_FUNC=$(LANE_SDC) THREADS=$(THREADS) SCAN_DOMAINS="clk {0 1 2 3}" \
  $(if $(LANE_PIN_PLAN),PIN_PLAN=$(LANE_PIN_PLAN)) $(if $(SRAM_POWER_MW),SRAM_POWER_MW="$(SRAM_POWER_MW)") \
  HOLD_ARGS="$(HOLD_ARGS)" ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) $(if $(LANE_SPARE_GRID),SPARE_GRID="$(LANE_SPARE_GRID)" SPARE_ANCHOR_CLUSTERS=$(LANE_SPARE_ANCHORS))

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-ir lane-cts lane-route lane-eco lane-gds lane-views lane-abstract

lane-synth: $(LANE)/synth/synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-scan: $(LANE)/3_1_scan.odb
lane-pdn: $(LANE)/3_2_pdn.odb
lane-place: $(LANE)/4_place.odb $(LANE)/reports/4_place.png
lane-ir: $(LANE)/reports/4_place_ir.rpt
lane-cts: $(LANE)/5_cts.odb
lane-route: $(LANE)/6_route.odb
lane-eco: $(LANE)/6_final.odb $(LANE)/reports/6_final.png
lane-gds: $(LANE)/6_final.gds

# SYNTHESIS
LANE_LEAK_PRICE ?= 0.15
LANE_SYNTH_ENV := SYNTH_TOP=tfu_lane SYNTH_DIR=$(LANE)/synth SYNTH_SDC=$(LANE_SDC) \
  SYNTH_RTL="$(LANE_RTL)" SYNTH_KEEP=tfu_round SYNTH_BLACKBOX= SYNTH_BLOCK_LIBS= \
  SYNTH_LEAK_PRICE=$(LANE_LEAK_PRICE) SYNTH_EFFORT=medium THREADS=$(THREADS) \
  $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)")

$(LANE)/stamps/synth: FORCE
	$(call checksum,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(COMMON_TCL),$(LANE_SYNTH_ENV))

$(LANE)/synth/synth.v: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/logs $(@D)
	$(LANE_SYNTH_ENV) $(call synthesize,$(LANE)/logs/1_synth.log)
	@cat $(LANE)/synth/vt.rpt

# LAYOUT STAGES
$(LANE)/stamps/floorplan: FORCE | $(LANE)/synth/synth.v
	$(call checksum,flow/lane/floorplan.tcl $(COMMON_TCL) $(LANE)/synth/synth.v $(LANE_SDC) $(if $(LANE_PIN_PLAN),flow/common/pin_plan.tcl $(LANE_PIN_PLAN)))

$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan
	@mkdir -p $(LANE)/logs $(LANE)/reports
	$(LANE_ENV) $(call layout,flow/lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

$(LANE)/stamps/scan: FORCE | $(LANE)/2_floorplan.odb
	$(call checksum,flow/common/scan_swap.tcl $(COMMON_TCL) $(LANE)/2_floorplan.odb)

$(LANE)/3_1_scan.odb: $(LANE)/stamps/scan
	$(LANE_ENV) $(call layout,flow/common/scan_swap.tcl,$(LANE)/logs/3_1_scan.log)

$(LANE)/stamps/pdn: FORCE | $(LANE)/3_1_scan.odb
	$(call checksum,flow/lane/pdn.tcl $(COMMON_TCL) $(LANE)/3_1_scan.odb)

$(LANE)/3_2_pdn.odb: $(LANE)/stamps/pdn
	$(LANE_ENV) $(call layout,flow/lane/pdn.tcl,$(LANE)/logs/3_2_pdn.log)

$(LANE)/stamps/place: FORCE | $(LANE)/3_2_pdn.odb
	$(call checksum,flow/lane/place.tcl flow/common/scan_stitch.tcl $(COMMON_TCL) $(LANE)/3_2_pdn.odb $(LANE_SDC) $(if $(LANE_SPARE_GRID),flow/common/spares.tcl),$(strip $(LANE_SPARE_GRID) $(LANE_SPARE_ANCHORS)))

$(LANE)/4_place.odb: $(LANE)/stamps/place
	$(LANE_ENV) $(call layout,flow/lane/place.tcl,$(LANE)/logs/4_place.log)

$(LANE)/4_place.def: $(LANE)/4_place.odb

# CLOCK TREE AND ROUTING
# Every later stage reads the corners' libraries together (slow, typical and
# fast), so that repair sees setup and hold at once.
LANE_LATE_TCL := flow/common/corners.tcl flow/common/reports.tcl $(COMMON_TCL)

$(LANE)/stamps/cts: FORCE | $(LANE)/4_place.odb
	$(call checksum,flow/lane/cts.tcl $(LANE_LATE_TCL) $(LANE)/4_place.odb $(LANE_SDC),$(CTS_ARGS) $(CTS_HOLD_REPAIR))

$(LANE)/5_cts.odb: $(LANE)/stamps/cts
	$(LANE_ENV) CTS_ARGS="$(CTS_ARGS)" CTS_HOLD_REPAIR=$(CTS_HOLD_REPAIR) $(call layout,flow/lane/cts.tcl,$(LANE)/logs/5_cts.log)

$(LANE)/stamps/route: FORCE | $(LANE)/5_cts.odb
	$(call checksum,flow/lane/route.tcl $(LANE_LATE_TCL) $(LANE)/5_cts.odb $(LANE_SDC) $(PRE_GLOBAL_ROUTE_TCL) $(if $(LANE_SPARE_GRID),flow/common/spare_access.tcl),$(HOLD_ARGS))

$(LANE)/6_route.odb: $(LANE)/stamps/route
	$(LANE_ENV) PRE_GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL) $(call layout,flow/lane/route.tcl,$(LANE)/logs/6_route.log)

# The ECO stage always runs on the routed lane and changes it only where
# timing or an electrical limit fails after extraction.
$(LANE)/stamps/eco: FORCE | $(LANE)/6_route.odb
	$(call checksum,flow/lane/eco.tcl $(LANE_LATE_TCL) $(LANE)/6_route.odb $(LANE_SDC),$(HOLD_ARGS) $(LANE_ECO_HOLD_MARGIN))

$(LANE)/6_final.odb: $(LANE)/stamps/eco
	$(LANE_ENV) $(call layout,flow/lane/eco.tcl,$(LANE)/logs/6_eco.log)

$(LANE)/6_final.def: $(LANE)/6_final.odb

# STAGE FIGURES
# Slack, cells and, after global routing, congestion of each saved stage.
# They are read from the saved database in a session of their own, so the
# stages themselves stay as they were.
STAGE_FIGURES_TCL := flow/common/stage_figures.tcl flow/common/corners.tcl flow/common/platform.tcl
LANE_STAGES := 4_place:placement 5_cts:clock_tree 6_groute:global_route 6_route:detailed_route 6_final:eco
stage_step = $(word 2,$(subst :, ,$(filter $(1):%,$(2))))
stage_figures = $(foreach stage,$(2),$(1)/$(word 1,$(subst :, ,$(stage))).figures)

.PHONY: lane-figures

lane-figures: $(call stage_figures,$(LANE),$(LANE_STAGES))

$(LANE)/6_groute.odb: $(LANE)/6_route.odb

lane-figures: $(LANE)/reports/6_groute_congestion.png

$(LANE)/reports/6_groute_congestion.png: $(LANE)/6_groute.figures scripts/congestion_map.py
	python3 scripts/congestion_map.py $(LANE)/reports/6_groute_gcells.txt $@ 3

$(LANE)/%.figures: $(LANE)/%.odb $(STAGE_FIGURES_TCL) flow/lane/regions.tcl $(LANE_SDC)
	$(LANE_ENV) STAGE=$* STEP=$(call stage_step,$*,$(LANE_STAGES)) SIGNAL_LAYERS=M2-M6 REGIONS_TCL=flow/lane/regions.tcl \
	  $(call layout,flow/common/stage_figures.tcl,$(LANE)/logs/$*_figures.log)

# PATH CLASSES
# The worst setup path of each class of the plan at the slow corner, with
# the place of every pin on the die.
PATH_CLASSES_TCL := flow/common/path_classes.tcl flow/common/corners.tcl flow/common/platform.tcl

.PHONY: lane-path-classes

lane-path-classes: $(foreach stage,4_place 6_groute 6_final,$(LANE)/reports/$(stage)_path_classes.rpt)

$(LANE)/reports/%_path_classes.rpt: $(LANE)/%.odb $(PATH_CLASSES_TCL) flow/lane/path_classes.tcl $(LANE_SDC)
	$(LANE_ENV) CORNERS=slow STAGE=$* STEP=$(call stage_step,$*,$(LANE_STAGES)) SIGNAL_LAYERS=M2-M6 \
	  CLASSES_TCL=flow/lane/path_classes.tcl $(call layout,flow/common/path_classes.tcl,$(LANE)/logs/$*_path_classes.log)

# GDS
# The macros have no layout of their own and stay empty cells.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(LANE)/6_final.gds: $(LANE)/6_final.odb flow/common/gds.py
	GDS_ALLOW_EMPTY="fakeram_* fakeregfile_*" $(PIN) $(KLAYOUT_PYTHON) flow/common/gds.py $(LANE)/6_final.def $@ > $(LANE)/logs/6_gds.log 2>&1 || { tail -20 $(LANE)/logs/6_gds.log; exit 1; }

# PICTURES
$(LANE)/reports/%.png: $(LANE)/%.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LANE)/$*.def IMAGE=$@ $(PIN) openroad -no_init -exit flow/common/image.tcl > $(LANE)/logs/$*_image.log 2>&1

# STATIC IR AT PLACEMENT
$(LANE)/reports/4_place_ir.rpt: $(LANE)/4_place.odb flow/lane/ir.tcl
	$(LANE_ENV) $(call layout,flow/lane/ir.tcl,$(LANE)/logs/4_place_ir.log)

# VIEWS FOR THE TOP
# Each corner is written in a session of its own. With several corners loaded
# the fast view would get the slow clock-to-output. LANE_VIEW_SOURCE=4_place
# gives early views of the placed lane with ideal clocks.
LANE_VIEW_SOURCE ?= 6_final
LANE_CORNERS := slow typical fast

lane-views: $(LANE)/views/tfu_lane.lef
lane-abstract: lane-views

$(LANE)/views/tfu_lane.lef: $(LANE)/$(LANE_VIEW_SOURCE).odb flow/lane/views.tcl $(LANE_LATE_TCL) $(LANE_SDC)
	@mkdir -p $(@D)
	$(foreach corner,$(LANE_CORNERS),$(LANE_ENV) CORNERS=$(corner) SOURCE=$(LANE_VIEW_SOURCE) $(call layout,flow/lane/views.tcl,$(LANE)/logs/views_$(corner).log) &&) true
