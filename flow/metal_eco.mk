# METAL-ONLY ECOS OF THE LOW-POWER REVISION
# ECO 1 and ECO 2 on the revision's routed layouts with spare cells, using
# spares and wires alone. Each stage finds the nets to replace in the
# frozen database, maps the new logic onto the spare kinds, places each new
# gate on a free spare, routes only the changed nets with every other net
# held, and checks wiring, rules and timing of the result.
LP_ECO1 := $(BUILD)/tfu_lane_lp_eco1
LP_ECO2 := $(BUILD)/ordesa_tfu_lp_eco2
LP_ECO1_REFERENCE ?= $(LP_ECO1)/synth/synth.v
LP_ECO2_REFERENCE ?= $(LP_ECO2)/synth/synth.v
LP_TOP_LANE_LEF ?= $(LP_TOP)/lane/tfu_lane.lef
LP_ECO1_LIBS := $(foreach corner,slow typical fast,$(LP_ECO1)/views/tfu_lane_$(corner).lib)

SPARE_CELLS := INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
  AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO21x1_ASAP7_75t_R
# A new net longer than this many microns behind a NOR2, NAND2 or complex
# spare is driven by a spare buffer next to it: in ECO 1 three such buffers
# took sign-off's setup slack from -63 to -22 ps.
SPARE_BUFFER_OVER ?= 10
# SPARE_TAPS=1 lets each spare input read the net of either polarity nearest
# its register. SPARE_TIMING=1 times the spare synthesis by the base's
# arrivals and required times and chooses and buffers the spares by a
# slow-corner delay model. Neither closed ECO 1 (runs/lp-eco1-m1.rst), so
# both are off by default.
SPARE_TAPS ?= 0
SPARE_TIMING ?= 0
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
METAL_ECO_SCRIPTS := flow/eco/metal_only.tcl flow/eco/spare_def.py flow/eco/spare_synth.py \
  flow/eco/spare_assign.py flow/eco/patch_points.py flow/eco/netlist.py $(SPARE_SYNTH_SCRIPT)

# $(call metal_eco,build folder,base folder,patch kind,reference netlist,environment,patch finder liberty)
# The edit and the route are made again, up to three times, without the
# spares on whose pins the router left violations.
define metal_eco
	@mkdir -p $(1)/logs $(1)/reports $(1)/eco
	$(5) ECO_STEP=netlist $(call layout,flow/eco/metal_only.tcl,$(1)/logs/6_eco_netlist.log)
	$(PIN) python3 flow/eco/patch_points.py --synth $(2)/synth/synth.v --netlist $(1)/eco/base.v \
	  --reference $(4) --top $(DESIGN_OF_$(3)) --eco $(3) --out $(1)/eco/patch.tcl --json $(1)/eco/patches.json $(if $(filter 1,$(SPARE_TAPS)),--taps) \
	  --liberty $(6) > $(1)/logs/6_eco_points.log
	python3 flow/eco/spare_synth.py verilog --patches $(1)/eco/patches.json --verilog $(1)/eco/patches.v --ports $(1)/eco/ports.json
	$(if $(filter 1,$(SPARE_TIMING)),$(5) ECO_STEP=arrivals CORNERS=slow $(call layout,flow/eco/metal_only.tcl,$(1)/logs/6_eco_arrivals.log))
	$(call spare_synthesize,$(1)/eco/patches.v,$(1)/eco/mapped.v,$(1)/logs/6_eco_synth.log,$(if $(filter 1,$(SPARE_TIMING)),$(1)/eco/patches.sdc))
	python3 flow/eco/spare_synth.py gates --patches $(1)/eco/patches.json --ports $(1)/eco/ports.json \
	  --netlist $(1)/eco/mapped.v --out $(1)/eco/gates.json
	rm -f $(1)/eco/blocked.txt
	for attempt in 1 2 3; do \
	  $(5) ECO_STEP=edit $(call layout,flow/eco/metal_only.tcl,$(1)/logs/6_eco_edit.log); \
	  $(PIN) python3 flow/eco/patch_points.py --synth $(2)/synth/synth.v --netlist $(1)/eco/base.v \
	    --reference $(4) --top $(DESIGN_OF_$(3)) --eco $(3) --out $(1)/eco/check.tcl --patched $(1)/eco/patched.v \
	    --liberty $(6) > $(1)/logs/6_eco_check.log || exit 1; \
	  python3 flow/eco/spare_def.py prune --tech-lef $(TECH_LEF) --design $(1)/eco/edit.def --pins $(1)/eco/pins.json \
	    --out $(1)/eco/pruned.def --report $(1)/reports/6_eco_stubs.rpt || exit 1; \
	  python3 flow/eco/spare_def.py hold --tech-lef $(TECH_LEF) --design $(1)/eco/pruned.def --route-pass low \
	    --changed $(1)/eco/changed.txt --out $(1)/eco/held_low.def || exit 1; \
	  $(5) ECO_STEP=route ROUTE_PASS=low $(call layout,flow/eco/metal_only.tcl,$(1)/logs/6_eco_route_low.log); \
	  python3 flow/eco/spare_def.py splice --tech-lef $(TECH_LEF) --design $(1)/eco/pruned.def --held $(1)/eco/held_low.def \
	    --routed $(1)/eco/routed_low.def --out $(1)/eco/spliced_low.def || exit 1; \
	  python3 flow/eco/spare_def.py hold --tech-lef $(TECH_LEF) --design $(1)/eco/spliced_low.def --route-pass high \
	    --changed $(1)/eco/changed.txt --out $(1)/eco/held_high.def || exit 1; \
	  $(5) ECO_STEP=route ROUTE_PASS=high $(call layout,flow/eco/metal_only.tcl,$(1)/logs/6_eco_route_high.log); \
	  python3 flow/eco/spare_def.py blocked --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --design $(1)/eco/held_low.def \
	    --drc $(1)/reports/6_eco_route_drc_low.rpt $(1)/reports/6_eco_route_drc_high.rpt --out $(1)/eco/blocked.txt && break; \
	done
	python3 flow/eco/spare_def.py splice --tech-lef $(TECH_LEF) --design $(1)/eco/spliced_low.def --held $(1)/eco/held_high.def \
	  --routed $(1)/eco/routed_high.def --out $(1)/eco/spliced.def
	python3 flow/eco/spare_def.py wires --tech-lef $(TECH_LEF) --design $(1)/eco/spliced.def \
	  --changed $(1)/eco/changed.txt --out $(1)/eco/wires.tcl
	$(5) ECO_STEP=finish $(call layout,flow/eco/metal_only.tcl,$(1)/logs/6_eco_finish.log)
	python3 flow/eco/spare_def.py compare --tech-lef $(TECH_LEF) --before $(2)/6_final.def --after $(1)/6_final.def \
	  --changed $(1)/eco/changed_all.txt --report $(1)/reports/6_eco_wiring.rpt
	@cat $(1)/reports/6_eco_timing.rpt
endef
DESIGN_OF_round := tfu_lane
DESIGN_OF_credit := ordesa_tfu

.PHONY: lp-eco1 lp-eco1-views lp-eco2

# ECO 1: THE LANE
LP_ECO1_ENV = DESIGN=tfu_lane BUILD_DIR=$(LP_ECO1) SDC_FUNC=$(LANE_SDC) THREADS=$(THREADS) ROUTING_LAYERS=M2-M6 \
  BASE_DB=$(LP_LANE)/6_final.odb SPARE_BUFFER_OVER=$(SPARE_BUFFER_OVER) SPARE_TAPS=$(SPARE_TAPS) SPARE_TIMING=$(SPARE_TIMING)

lp-eco1: $(LP_ECO1)/6_final.odb
lp-eco1-views: $(LP_ECO1)/views/tfu_lane.lef

$(LP_ECO1)/stamps/metal_eco: FORCE | $(LP_LANE)/6_final.odb $(LP_ECO1_REFERENCE)
	$(call checksum,$(LP_LANE)/6_final.odb $(LP_LANE)/synth/synth.v $(LP_ECO1_REFERENCE) $(METAL_ECO_SCRIPTS) $(LANE_LATE_TCL) $(LANE_SDC),$(LP_ECO1_ENV))

$(LP_ECO1)/6_final.odb: $(LP_ECO1)/stamps/metal_eco
	$(call metal_eco,$(LP_ECO1),$(LP_LANE),round,$(LP_ECO1_REFERENCE),$(LP_ECO1_ENV))

$(LP_ECO1)/6_final.def: $(LP_ECO1)/6_final.odb

$(LP_ECO1)/views/tfu_lane.lef: $(LP_ECO1)/6_final.odb flow/lane/views.tcl $(LANE_LATE_TCL) $(LANE_SDC)
	@mkdir -p $(@D)
	$(foreach corner,$(LANE_CORNERS),$(LP_ECO1_ENV) CORNERS=$(corner) SOURCE=6_final $(call layout,flow/lane/views.tcl,$(LP_ECO1)/logs/views_$(corner).log) &&) true

# ECO 2: THE TOP
# The revision's top keeps its lane abstract and is timed with the views of
# the metal-only ECO 1 lane.
LP_ECO2_ENV = DESIGN=ordesa_tfu BUILD_DIR=$(LP_ECO2) SDC_FUNC=$(TOP_SDC) THREADS=$(TOP_THREADS) ROUTING_LAYERS=M2-M7 \
  BASE_DB=$(LP_TOP)/6_final.odb SPARE_BUFFER_OVER=$(SPARE_BUFFER_OVER) SPARE_TAPS=$(SPARE_TAPS) SPARE_TIMING=$(SPARE_TIMING) \
  BLOCK_LEFS=$(LP_TOP_LANE_LEF) BLOCK_LIBS_SLOW=$(LP_ECO1)/views/tfu_lane_slow.lib \
  BLOCK_LIBS_TYPICAL=$(LP_ECO1)/views/tfu_lane_typical.lib BLOCK_LIBS_FAST=$(LP_ECO1)/views/tfu_lane_fast.lib
$(LP_ECO2)/%: PIN := taskset -c $(TOP_CPUS)

lp-eco2: $(LP_ECO2)/6_final.odb

$(LP_ECO2)/stamps/metal_eco: FORCE | $(LP_TOP)/6_final.odb $(LP_ECO2_REFERENCE) $(LP_ECO1)/views/tfu_lane.lef
	$(call checksum,$(LP_TOP)/6_final.odb $(LP_TOP)/synth/synth.v $(LP_ECO2_REFERENCE) $(METAL_ECO_SCRIPTS) $(TOP_CORNER_TCL) $(TOP_SDC) $(LP_TOP_LANE_LEF) $(LP_ECO1_LIBS),$(LP_ECO2_ENV))

$(LP_ECO2)/6_final.odb: $(LP_ECO2)/stamps/metal_eco
	$(call metal_eco,$(LP_ECO2),$(LP_TOP),credit,$(LP_ECO2_REFERENCE),$(LP_ECO2_ENV),$(LP_ECO1)/views/tfu_lane_typical.lib)

$(LP_ECO2)/6_final.def: $(LP_ECO2)/6_final.odb
