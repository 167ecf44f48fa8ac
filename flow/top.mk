TOP := $(BUILD)/ordesa_tfu
TOP_RTL ?= rtl/tfu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/ordesa_tfu.sv rtl/lane/tfu_lane.sv
TOP_SDC ?= constraints/ordesa_tfu_func.sdc
TOP_TCL := $(COMMON_TCL)

# HARDENED LANE
# The lane's abstract and timing views, from the lane's own flow.
LANE_VIEWS ?= $(LANE)/views
LANE_LEF ?= $(TOP)/lane/tfu_lane.lef
LANE_LIBS := $(foreach corner,slow typical fast,$(LANE_VIEWS)/tfu_lane_$(corner).lib)

# An abstract for a router outside the block keeps the block's real shapes
# near the edges, so that the router can reach its pins, and gives each pin
# the block's own metal that overlaps it (flow/top/abstract_pins.py).
ABSTRACT_SCRIPTS := flow/top/abstract.tcl flow/top/abstract_pins.py flow/common/platform.tcl

# $(call edge_abstract,database,log)
define edge_abstract
	@mkdir -p $(@D) $(dir $(2))
	ABSTRACT_DB=$(1) LEF=$(@:.lef=_edges.lef) ABSTRACT_ARGS="$(EDGE_ABSTRACT_ARGS)" $(call layout,flow/top/abstract.tcl,$(2))
	python3 flow/top/abstract_pins.py $(@:.lef=_edges.lef) $@ > $(2:.log=_pins.log) 2>&1 || { cat $(2:.log=_pins.log); exit 1; }
	@cat $(2:.log=_pins.log)
endef

# The lane's own flow is never started from here, so its database is
# followed by checksum.
$(TOP)/stamps/lane_abstract: FORCE
	$(call checksum,$(LANE)/6_final.odb $(ABSTRACT_SCRIPTS),$(EDGE_ABSTRACT_ARGS))

$(TOP)/lane/tfu_lane.lef: $(TOP)/stamps/lane_abstract
	$(call edge_abstract,$(LANE)/6_final.odb,$(TOP)/logs/lane_abstract.log)

# Power of one lane for the static drop at the top, SRAMs included, from the
# lane's placed power report, or the plan's estimate before that exists.
LANE_POWER_REPORT := $(LANE)/reports/4_place_power.rpt
LANE_POWER_MW ?= $(or $(shell awk '$$1 == "Total" { printf "%.1f", $$5 * 1000 }' $(LANE_POWER_REPORT) 2>/dev/null),30)

# The top runs beside the lane on cores of its own.
TOP_THREADS ?= 6
TOP_CPUS ?= 8-13
$(TOP)/%: PIN := taskset -c $(TOP_CPUS)

TOP_PIN_PLAN ?=
TOP_ENV := DESIGN=ordesa_tfu BUILD_DIR=$(TOP) SDC_FUNC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
  $(if $(TOP_PIN_PLAN),PIN_PLAN=$(TOP_PIN_PLAN)) $(if $(SRAM_POWER_MW),SRAM_POWER_MW="$(SRAM_POWER_MW)") \
  BLOCK_LEFS=$(LANE_LEF) BLOCK_LIBS_SLOW=$(LANE_VIEWS)/tfu_lane_slow.lib \
  BLOCK_LIBS_TYPICAL=$(LANE_VIEWS)/tfu_lane_typical.lib BLOCK_LIBS_FAST=$(LANE_VIEWS)/tfu_lane_fast.lib \
  LANE_POWER_MW=$(LANE_POWER_MW) HOLD_ARGS="$(HOLD_ARGS)" $(if $(TOP_SPARE_GRID),SPARE_GRID="$(TOP_SPARE_GRID)")

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-ir top-cts top-route top-eco top-gds top-views top-abstract

top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_1_scan.odb
top-pdn: $(TOP)/3_2_pdn.odb
top-place: $(TOP)/4_place.odb $(TOP)/reports/4_place.png
top-ir: $(TOP)/reports/4_place_ir.rpt
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/6_final.odb $(TOP)/reports/6_final.png
top-gds: $(TOP)/6_final.gds
top-views: $(TOP)/views/ordesa_tfu.lef

# SYNTHESIS
# The lanes are black boxes timed by their slow view.
TOP_LEAK_PRICE ?= 0.04
TOP_SYNTH_ENV := SYNTH_TOP=ordesa_tfu SYNTH_DIR=$(TOP)/synth SYNTH_SDC=$(TOP_SDC) \
  SYNTH_RTL="$(TOP_RTL)" SYNTH_KEEP=tfu_credit_check SYNTH_BLACKBOX=tfu_lane \
  SYNTH_BLOCK_LIBS=$(LANE_VIEWS)/tfu_lane_slow.lib \
  SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_EFFORT=medium THREADS=$(TOP_THREADS) \
  $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)")

$(TOP)/stamps/synth: FORCE
	$(call checksum,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TCL) $(LANE_VIEWS)/tfu_lane_slow.lib,$(TOP_SYNTH_ENV))

$(TOP)/synth/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(@D)
	$(TOP_SYNTH_ENV) $(call synthesize,$(TOP)/logs/1_synth.log)
	@cat $(TOP)/synth/vt.rpt

# LAYOUT STAGES
$(TOP)/stamps/floorplan: FORCE | $(TOP)/synth/synth.v $(LANE_LEF)
	$(call checksum,flow/top/floorplan.tcl $(TOP_TCL) $(TOP)/synth/synth.v $(TOP_SDC) $(LANE_LEF) $(if $(TOP_PIN_PLAN),flow/common/pin_plan.tcl $(TOP_PIN_PLAN)))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/stamps/scan: FORCE | $(TOP)/2_floorplan.odb
	$(call checksum,flow/common/scan_swap.tcl $(TOP_TCL) $(TOP)/2_floorplan.odb)

$(TOP)/3_1_scan.odb: $(TOP)/stamps/scan
	$(TOP_ENV) $(call layout,flow/common/scan_swap.tcl,$(TOP)/logs/3_1_scan.log)

$(TOP)/stamps/pdn: FORCE | $(TOP)/3_1_scan.odb
	$(call checksum,flow/top/pdn.tcl $(TOP_TCL) $(TOP)/3_1_scan.odb)

$(TOP)/3_2_pdn.odb: $(TOP)/stamps/pdn
	$(TOP_ENV) $(call layout,flow/top/pdn.tcl,$(TOP)/logs/3_2_pdn.log)

$(TOP)/stamps/place: FORCE | $(TOP)/3_2_pdn.odb
	$(call checksum,flow/top/place.tcl flow/common/scan_stitch.tcl $(TOP_TCL) $(TOP)/3_2_pdn.odb $(TOP_SDC) $(if $(TOP_SPARE_GRID),flow/common/spares.tcl),$(TOP_SPARE_GRID))

$(TOP)/4_place.odb: $(TOP)/stamps/place
	$(TOP_ENV) $(call layout,flow/top/place.tcl,$(TOP)/logs/4_place.log)

$(TOP)/4_place.def: $(TOP)/4_place.odb

# CLOCK TREE
# The tree is balanced against the lanes' insertion delay, so it is built
# again whenever their views change.
TOP_CORNER_TCL := flow/common/corners.tcl flow/common/platform.tcl flow/top/reports.tcl

$(TOP)/stamps/cts: FORCE | $(TOP)/4_place.odb
	$(call checksum,flow/top/cts.tcl $(TOP_CORNER_TCL) $(TOP)/4_place.odb $(TOP_SDC) $(LANE_LEF) $(LANE_LIBS),$(CTS_ARGS) $(CTS_HOLD_REPAIR))

$(TOP)/5_cts.odb: $(TOP)/stamps/cts
	$(TOP_ENV) CTS_ARGS="$(CTS_ARGS)" CTS_HOLD_REPAIR=$(CTS_HOLD_REPAIR) $(call layout,flow/top/cts.tcl,$(TOP)/logs/5_cts.log)

# ROUTING
$(TOP)/stamps/route: FORCE | $(TOP)/5_cts.odb
	$(call checksum,flow/top/route.tcl $(TOP_CORNER_TCL) $(TOP)/5_cts.odb $(PRE_GLOBAL_ROUTE_TCL) $(if $(TOP_SPARE_GRID),flow/common/spare_access.tcl),$(HOLD_ARGS))

$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(TOP_ENV) PRE_GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL) $(call layout,flow/top/route.tcl,$(TOP)/logs/5_route.log)

# ECO
# Always run on the routed database, so that the final database has one
# origin whether or not it changes anything. CROSSTALK_CURES names a list of
# crosstalk cures for this stage (see flow/crosstalk.mk).
CROSSTALK_CURES ?=

$(TOP)/stamps/eco: FORCE | $(TOP)/5_2_route.odb
	$(call checksum,flow/top/eco.tcl $(TOP_CORNER_TCL) $(TOP)/5_2_route.odb $(CROSSTALK_CURES) $(if $(TOP_SPARE_GRID),flow/common/spare_access.tcl),$(HOLD_ARGS))

$(TOP)/6_final.odb: $(TOP)/stamps/eco
	$(TOP_ENV) CROSSTALK_CURES=$(CROSSTALK_CURES) $(call layout,flow/top/eco.tcl,$(TOP)/logs/6_eco.log)

$(TOP)/6_final.def: $(TOP)/6_final.odb

# STAGE FIGURES
TOP_STAGES := 4_place:placement 5_cts:clock_tree 5_1_grt:global_route 5_2_route:detailed_route 6_final:eco

.PHONY: top-figures

top-figures: $(call stage_figures,$(TOP),$(TOP_STAGES))

$(TOP)/5_1_grt.odb: $(TOP)/5_2_route.odb

top-figures: $(TOP)/reports/5_1_grt_congestion.png

$(TOP)/reports/5_1_grt_congestion.png: $(TOP)/5_1_grt.figures scripts/congestion_map.py
	python3 scripts/congestion_map.py $(TOP)/reports/5_1_grt_gcells.txt $@ 1

$(TOP)/%.figures: $(TOP)/%.odb $(STAGE_FIGURES_TCL) flow/top/regions.tcl $(TOP_SDC)
	$(TOP_ENV) STAGE=$* STEP=$(call stage_step,$*,$(TOP_STAGES)) SIGNAL_LAYERS=M2-M7 REGIONS_TCL=flow/top/regions.tcl \
	  $(call layout,flow/common/stage_figures.tcl,$(TOP)/logs/$*_figures.log)

# PATH CLASSES
.PHONY: top-path-classes

top-path-classes: $(foreach stage,4_place 5_1_grt 6_final,$(TOP)/reports/$(stage)_path_classes.rpt)

$(TOP)/reports/%_path_classes.rpt: $(TOP)/%.odb $(PATH_CLASSES_TCL) flow/top/path_classes.tcl $(TOP_SDC)
	$(TOP_ENV) CORNERS=slow STAGE=$* STEP=$(call stage_step,$*,$(TOP_STAGES)) SIGNAL_LAYERS=M2-M7 \
	  CLASSES_TCL=flow/top/path_classes.tcl $(call layout,flow/common/path_classes.tcl,$(TOP)/logs/$*_path_classes.log)

# GDS
# The top's cells from the kit, each lane from its own GDS, and the register
# files as empty cells. The lane's GDS is followed by checksum, so that its
# own flow is never started from here.
LANE_GDS ?= $(LANE)/6_final.gds

$(TOP)/stamps/gds: FORCE | $(TOP)/6_final.odb
	$(call checksum,$(TOP)/6_final.def $(LANE_GDS) $(LANE_LEF) flow/top/gds.py)

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	$(PIN) $(KLAYOUT_PYTHON) flow/top/gds.py $(TOP)/6_final.def $(LANE_LEF) $(LANE_GDS) $@ > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }

# VIEWS FOR HAND-OFF
# One corner a session, as for the lane.
TOP_CORNERS := slow typical fast

$(TOP)/views/ordesa_tfu.lef: $(TOP)/6_final.odb flow/top/views.tcl $(TOP_CORNER_TCL) $(TOP_SDC)
	@mkdir -p $(@D)
	$(foreach corner,$(TOP_CORNERS),$(TOP_ENV) CORNERS=$(corner) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_$(corner).log) &&) true

# ABSTRACT FOR THE CHIP
# The chip places the top as a block, so its abstract for hand-off is
# written from the routed top by the same steps as the lanes'. The views'
# abstract above closes every layer over the whole block and is not handed
# off. The chip's bumps land on the M9 straps, so each strap then becomes a
# shape of its net's pin and the M9 obstruction is cut back from it. The
# lanes' abstract never takes this step, because the top was routed with it.
SUPPLY_PIN_LAYER := M9
TOP_ABSTRACT_SCRIPTS := $(ABSTRACT_SCRIPTS) flow/top/supply_pins.tcl flow/top/supply_pins.py

# $(call top_abstract,database,log)
define top_abstract
	$(call edge_abstract,$(1),$(2))
	mv $@ $(@:.lef=_signals.lef)
	ABSTRACT_DB=$(1) STRAPS=$(@:.lef=_straps.txt) SUPPLY_PIN_LAYER=$(SUPPLY_PIN_LAYER) \
	  $(call layout,flow/top/supply_pins.tcl,$(2:.log=_straps.log))
	python3 flow/top/supply_pins.py $(@:.lef=_signals.lef) $(@:.lef=_straps.txt) $@ > $(2:.log=_supplies.log) 2>&1 || { cat $(2:.log=_supplies.log); exit 1; }
	@cat $(2:.log=_supplies.log)
endef

top-abstract: $(TOP)/abstract/ordesa_tfu.lef

$(TOP)/abstract/ordesa_tfu.lef: $(TOP)/6_final.odb $(TOP_ABSTRACT_SCRIPTS)
	$(call top_abstract,$<,$(TOP)/logs/top_abstract.log)

# PICTURE
$(TOP)/reports/4_place.png: $(TOP)/4_place.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_place.def BLOCK_LEFS=$(LANE_LEF) IMAGE=$@ $(PIN) openroad -no_init -exit flow/common/image.tcl > $(TOP)/logs/4_place_image.log 2>&1

$(TOP)/reports/6_final.png: $(TOP)/6_final.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/6_final.def BLOCK_LEFS=$(LANE_LEF) IMAGE=$@ $(PIN) openroad -no_init -exit flow/common/image.tcl > $(TOP)/logs/6_final_image.log 2>&1

# STATIC IR AT PLACEMENT
$(TOP)/reports/4_place_ir.rpt: $(TOP)/4_place.odb flow/top/ir.tcl $(wildcard $(LANE_POWER_REPORT))
	$(TOP_ENV) STAGE=4_place $(call layout,flow/top/ir.tcl,$(TOP)/logs/4_place_ir.log)

# The bump model's strap points, which the drop analysis writes, become the
# power sources of the top's sign-off configuration (a committed file).
.PHONY: top-power-sources
top-power-sources: $(TOP)/reports/4_place_ir.rpt scripts/power_sources_toml.py
	python3 scripts/power_sources_toml.py $(TOP)/reports/power_sources.txt signoff/ordesa_tfu_power.toml
