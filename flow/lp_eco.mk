# METAL-ONLY ECOS OF THE LOW-POWER REVISION
# ECO 1 and ECO 2 again, on the revision's layouts with spare cells. The
# patched copies of the release's ECOs serve the revision too, because the
# revision is the same RTL built with TFU_LOW_POWER. A define is an argument
# of each build and never part of the copy, so a copy of its own would be
# the same files.
LP_ECO1 := $(BUILD)/tfu_lane_lp_eco1
LP_ECO2 := $(BUILD)/ordesa_tfu_lp_eco2
LP_ECO_DEFINES := TFU_LOW_POWER

.PHONY: lp-eco1-source lp-eco2-source lp-eco1-synth lp-eco2-synth

lp-eco1-source: eco1-source
lp-eco2-source: eco2-source

# SYNTHESIS
# The lane as ECO 1's synthesis with the revision's define. The top takes
# the revision's ECO 1 lanes as black boxes timed by their slow view.
LP_ECO1_SYNTH_ENV = $(LANE_SYNTH_ENV) SYNTH_DIR=$(LP_ECO1)/synth SYNTH_RTL="$(ECO1_RTL)" \
  SYNTH_DEFINES="$(LP_ECO_DEFINES)"

lp-eco1-synth: $(LP_ECO1)/synth/synth.v

$(LP_ECO1)/stamps/synth: FORCE | $(BUILD)/eco1/src/.patched
	$(call checksum,$(ECO1_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(COMMON_TCL),$(LP_ECO1_SYNTH_ENV))

$(LP_ECO1)/synth/synth.v: $(LP_ECO1)/stamps/synth
	@mkdir -p $(LP_ECO1)/logs $(@D)
	$(LP_ECO1_SYNTH_ENV) $(call synthesize,$(LP_ECO1)/logs/1_synth.log)
	@cat $(@D)/vt.rpt

LP_ECO1_VIEWS ?= $(LP_ECO1)/views
LP_ECO2_SYNTH_ENV = $(TOP_SYNTH_ENV) SYNTH_DIR=$(LP_ECO2)/synth SYNTH_RTL="$(ECO2_RTL)" \
  SYNTH_BLOCK_LIBS=$(LP_ECO1_VIEWS)/tfu_lane_slow.lib SYNTH_DEFINES="$(LP_ECO_DEFINES)"
$(LP_ECO2)/%: PIN := taskset -c $(TOP_CPUS)

lp-eco2-synth: $(LP_ECO2)/synth/synth.v

$(LP_ECO2)/stamps/synth: FORCE | $(BUILD)/eco2/src/.patched $(LP_ECO1_VIEWS)/tfu_lane_slow.lib
	$(call checksum,$(ECO2_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TCL) $(LP_ECO1_VIEWS)/tfu_lane_slow.lib,$(LP_ECO2_SYNTH_ENV))

$(LP_ECO2)/synth/synth.v: $(LP_ECO2)/stamps/synth
	@mkdir -p $(LP_ECO2)/logs $(@D)
	$(LP_ECO2_SYNTH_ENV) $(call synthesize,$(LP_ECO2)/logs/1_synth.log)
	@cat $(@D)/vt.rpt

# BENCHES
# ECO 1's rounding cases, ECO 2's credits case and monitor and the
# revision's directed cases on the patched RTL, and on the final netlists
# once the layouts have written them. LP_ECO1_NETLIST and LP_ECO2_NETLIST
# can name other netlists.
LP_ECO1_NETLIST ?= $(LP_ECO1)/views/tfu_lane.v
LP_ECO2_NETLIST ?= $(LP_ECO2)/views/ordesa_tfu.v

.PHONY: lp-eco1-bench lp-eco2-bench lp-eco1-bench-gates lp-eco2-bench-gates

lp-eco1-bench: lp-eco1-sim lp-eco1-cases
lp-eco2-bench: lp-eco2-sim lp-eco2-cases
lp-eco1-bench-gates: lp-eco1-gates
lp-eco2-bench-gates: lp-eco2-gates

# MASKS
# Each ECO revision's GDS against its base's, flat and layer by layer. A
# change outside M1 to M4 and their vias, or a file that cannot be read,
# fails. The lane's list holds ECO 1's masks. The top's holds ECO 2's in the
# top's own wiring, with each lane compared by its outline alone.
MASK_DIFF := $(KLAYOUT_PYTHON) scripts/mask_diff.py
LP_ECO1_MASK_BASE ?= $(LP_LANE)/6_final.gds
LP_ECO2_MASK_BASE ?= $(LP_TOP)/6_final.gds
LP_ECO1_GDS ?= $(LP_ECO1)/6_final.gds
LP_ECO2_GDS ?= $(LP_ECO2)/6_final.gds

.PHONY: lp-eco1-masks lp-eco2-masks lp-eco-masks-check

lp-eco1-masks:
	$(PIN) $(MASK_DIFF) $(LP_ECO1_MASK_BASE) $(LP_ECO1_GDS) -o $(LP_ECO1)/reports/masks.txt

lp-eco2-masks:
	$(PIN) $(MASK_DIFF) --outline-only tfu_lane $(LP_ECO2_MASK_BASE) $(LP_ECO2_GDS) \
	  -o $(LP_ECO2)/reports/masks.txt

# COMPARISON CHECK
# Copies of a lane GDS with one change each: a cell moved by a placement
# site, a shape on M5 and a file cut short must fail, and a shape on M3
# must pass with M3 alone in the list.
MASK_CHECK_GDS ?= $(LP_ECO1_MASK_BASE)
MASK_CHECK := $(BUILD)/mask_check

lp-eco-masks-check:
	@mkdir -p $(MASK_CHECK)
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds_edit.py $(MASK_CHECK_GDS) $(MASK_CHECK)/moved.gds --move ASAP7 0.054 0
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds_edit.py $(MASK_CHECK_GDS) $(MASK_CHECK)/m5.gds --add 50/0 10 10 10.5 12
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds_edit.py $(MASK_CHECK_GDS) $(MASK_CHECK)/m3.gds --add 30/0 10 10 10.5 12
	@for copy in moved m5; do \
	  if $(PIN) $(MASK_DIFF) $(MASK_CHECK_GDS) $(MASK_CHECK)/$$copy.gds -o $(MASK_CHECK)/$$copy.txt > /dev/null; then \
	    echo "$$copy: MISSED, the comparison passed"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(MASK_CHECK)/$$copy.txt || { echo "$$copy: the comparison did not finish"; exit 1; }; \
	  echo "$$copy: $$(grep '^FAIL' $(MASK_CHECK)/$$copy.txt)"; \
	done
	@head -c 100000 $(MASK_CHECK_GDS) > $(MASK_CHECK)/cut.gds
	@if $(PIN) $(MASK_DIFF) $(MASK_CHECK_GDS) $(MASK_CHECK)/cut.gds > $(MASK_CHECK)/cut.txt 2>&1; then \
	  echo "cut: MISSED, the comparison passed"; exit 1; \
	fi; echo "cut: $$(tail -1 $(MASK_CHECK)/cut.txt)"
	@$(PIN) $(MASK_DIFF) $(MASK_CHECK_GDS) $(MASK_CHECK)/m3.gds -o $(MASK_CHECK)/m3.txt > /dev/null \
	  || { echo "m3: the comparison failed"; exit 1; }
	@grep -q '^masks changed: M3$$' $(MASK_CHECK)/m3.txt || { echo "m3: masks other than M3 listed"; exit 1; }
	@echo "m3: $$(grep '^PASS' $(MASK_CHECK)/m3.txt)"

# GDS, VIEWS AND ABSTRACTS OF THE METAL-ONLY REVISIONS
# ECO 2's GDS holds ECO 1's lanes under the revision's lane abstract, which
# ECO 1 must leave unchanged.
.PHONY: lp-eco1-gds lp-eco2-gds lp-eco2-views lp-eco2-abstract lp-eco-abstract lp-eco-handoff

lp-eco1-gds: $(LP_ECO1)/6_final.gds
lp-eco2-gds: $(LP_ECO2)/6_final.gds
lp-eco2-views: $(LP_ECO2)/views/ordesa_tfu.lef
lp-eco2-abstract: $(LP_ECO2)/abstract/ordesa_tfu.lef

$(LP_ECO1)/6_final.gds: $(LP_ECO1)/6_final.odb flow/common/gds.py
	GDS_ALLOW_EMPTY="fakeram_* fakeregfile_*" $(PIN) $(KLAYOUT_PYTHON) flow/common/gds.py $(LP_ECO1)/6_final.def $@ > $(LP_ECO1)/logs/6_gds.log 2>&1 || { tail -20 $(LP_ECO1)/logs/6_gds.log; exit 1; }

$(LP_ECO2)/stamps/gds: FORCE | $(LP_ECO2)/6_final.odb $(LP_ECO1)/6_final.gds
	$(call checksum,$(LP_ECO2)/6_final.def $(LP_ECO1)/6_final.gds $(LP_TOP_LANE_LEF) flow/top/gds.py)

$(LP_ECO2)/6_final.gds: $(LP_ECO2)/stamps/gds
	$(PIN) $(KLAYOUT_PYTHON) flow/top/gds.py $(LP_ECO2)/6_final.def $(LP_TOP_LANE_LEF) $(LP_ECO1)/6_final.gds $@ > $(LP_ECO2)/logs/6_gds.log 2>&1 || { tail -20 $(LP_ECO2)/logs/6_gds.log; exit 1; }

$(LP_ECO2)/views/ordesa_tfu.lef: $(LP_ECO2)/6_final.odb flow/top/views.tcl $(TOP_CORNER_TCL) $(TOP_SDC)
	@mkdir -p $(@D)
	$(foreach corner,$(TOP_CORNERS),$(LP_ECO2_ENV) CORNERS=$(corner) $(call layout,flow/top/views.tcl,$(LP_ECO2)/logs/views_$(corner).log) &&) true

$(LP_ECO2)/abstract/ordesa_tfu.lef: $(LP_ECO2)/6_final.odb $(TOP_ABSTRACT_SCRIPTS)
	$(call top_abstract,$<,$(LP_ECO2)/logs/top_abstract.log)

$(LP_ECO1)/lane/tfu_lane.lef: $(LP_ECO1)/6_final.odb $(ABSTRACT_SCRIPTS)
	$(call edge_abstract,$<,$(LP_ECO1)/logs/lane_abstract.log)

lp-eco-abstract: $(LP_ECO1)/lane/tfu_lane.lef
	@if cmp -s $< $(LP_TOP_LANE_LEF); then \
	  echo "the metal-only ECO 1 lane's abstract equals the revision's"; \
	else \
	  echo "the metal-only ECO 1 lane's abstract differs from the revision's"; \
	  diff $< $(LP_TOP_LANE_LEF) | head -20; exit 1; \
	fi

# HAND-OFF FOLDERS
LP_ECO1_RUN ?= lp-eco1-m2
LP_ECO2_RUN ?= lp-eco2-m2

lp-eco-handoff: $(HANDOFF)/tfu_lane_lp_eco1/MANIFEST.sha256 $(HANDOFF)/ordesa_tfu_lp_eco2/MANIFEST.sha256

$(HANDOFF)/tfu_lane_lp_eco1/MANIFEST.sha256: $(LP_ECO1)/6_final.gds $(LP_ECO1)/views/tfu_lane.lef $(LP_ECO1)/reports/spares_used.txt $(HANDOFF_SCRIPTS)
	$(call handoff_copy,$(LP_ECO1),tfu_lane,$(LP_TOP_LANE_LEF),$(LANE_SDC))
	cp $(LP_LANE)/spares.csv $(@D)/tfu_lane_spares.csv
	cp $(LP_ECO1)/reports/spares_used.txt $(@D)/tfu_lane_spares_used.txt
	$(call handoff_finish,$(LP_ECO1),tfu_lane,$(LP_ECO1_RUN))

$(HANDOFF)/ordesa_tfu_lp_eco2/MANIFEST.sha256: $(LP_ECO2)/6_final.gds $(LP_ECO2)/views/ordesa_tfu.lef $(LP_ECO2)/abstract/ordesa_tfu.lef \
  $(LP_ECO2)/reports/spares_used.txt $(HANDOFF_SCRIPTS)
	$(call handoff_copy,$(LP_ECO2),ordesa_tfu,$(LP_ECO2)/abstract/ordesa_tfu.lef,$(TOP_SDC))
	cp $(LP_TOP)/spares.csv $(@D)/ordesa_tfu_spares.csv
	cp $(LP_ECO2)/reports/spares_used.txt $(@D)/ordesa_tfu_spares_used.txt
	$(call handoff_finish,$(LP_ECO2),ordesa_tfu,$(LP_ECO2_RUN),$(SUPPLY_PIN_LAYER))

# SPARES OF THE METAL-ONLY REVISIONS
# Every spare keeps its master, place and lock. The spares that the change
# wired in are named by its assignment report, and only their pins differ.
.PHONY: lp-eco1-spares lp-eco2-spares

lp-eco1-spares: $(LP_ECO1)/reports/6_final_spares.rpt
lp-eco2-spares: $(LP_ECO2)/reports/6_final_spares.rpt

$(LP_ECO1)/reports/spares_used.txt: $(LP_ECO1)/6_final.odb
	awk '$$3 ~ /^spare_/ { print $$3 }' $(LP_ECO1)/reports/6_eco_spares.rpt | sort > $@
	@test -s $@ || { echo "no spare in $(LP_ECO1)/reports/6_eco_spares.rpt"; rm -f $@; exit 1; }

$(LP_ECO2)/reports/spares_used.txt: $(LP_ECO2)/6_final.odb
	awk '$$3 ~ /^spare_/ { print $$3 }' $(LP_ECO2)/reports/6_eco_spares.rpt | sort > $@
	@test -s $@ || { echo "no spare in $(LP_ECO2)/reports/6_eco_spares.rpt"; rm -f $@; exit 1; }

$(LP_ECO1)/reports/6_final_spares.rpt: $(LP_ECO1)/6_final.def $(LP_LANE)/spares.csv $(LP_ECO1)/reports/spares_used.txt $(SPARE_CHECK)
	$(call spare_check,$<,$(LP_LANE)/spares.csv,$@,SPARES_USED=$(LP_ECO1)/reports/spares_used.txt)

$(LP_ECO2)/reports/6_final_spares.rpt: $(LP_ECO2)/6_final.def $(LP_TOP)/spares.csv $(LP_ECO2)/reports/spares_used.txt $(SPARE_CHECK)
	$(call spare_check,$<,$(LP_TOP)/spares.csv,$@,SPARES_USED=$(LP_ECO2)/reports/spares_used.txt BLOCK_LEFS=$(LP_TOP_LANE_LEF))

# BUILD
lp-eco-signoff-build:
	$(MAKE) --no-print-directory lp-eco1-synth
	$(MAKE) --no-print-directory lp-eco1-gds lp-eco1-views
	$(MAKE) --no-print-directory lp-eco2-synth
	$(MAKE) --no-print-directory lp-eco2-gds lp-eco2-views
	$(MAKE) --no-print-directory lp-eco-handoff

# SIGN-OFF OF THE METAL-ONLY REVISIONS
# Both revisions with the sign-off command, their spares, masks, lane
# abstract and benches, and the project's own checks on ECO 1's lanes under
# ECO 2's top.
LP_ECO_CHECK_VARS = CHECK_LANE=$(LP_ECO1) CHECK_TOP=$(LP_ECO2) LANE_VIEWS=$(LP_ECO1)/views LANE_LEF=$(LP_TOP_LANE_LEF) \
  SCAN_LANE_DIR=$(LP_ECO1) SCAN_TOP_DIR=$(LP_ECO2) \
  CHECKS=$(BUILD)/checks_lp_eco SCAN_BUILD=$(BUILD)/scan_lp_eco SIM_BUILD=$(BUILD)/tb_lp_eco_checks \
  XSTATE_RTL="$(addprefix $(BUILD)/eco2/src/,$(SIM_RTL))" SCAN_TOP_STAGE=6_final
LP_ECO_OWN_CHECKS := flat-timing vt-share channels floorplan-final scan-shift-lane scan-shift-top reset-xstate
SIGNOFF_LP_ECO_STEPS := lp-eco-defs lp-signoff-lane-eco1 lp-signoff-top-eco2 lp-eco1-spares lp-eco2-spares lp-eco1-masks lp-eco2-masks \
  lp-eco-abstract lp-eco1-bench lp-eco2-bench $(addprefix lp-eco-,$(LP_ECO_OWN_CHECKS))

.PHONY: lp-eco-signoff-build lp-eco-defs signoff-lane-eco1 signoff-top-eco2 $(addprefix lp-eco-,$(LP_ECO_OWN_CHECKS))

# The final DEFs of both revisions against those of runs lp-eco1-m2 and
# lp-eco2-m2.
LP_ECO_DEF_SUMS ?= runs/lp-eco-defs.sha256

lp-eco-defs:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(LP_ECO_DEF_SUMS))

signoff-lane-eco1:
	$(call signoff_run,tfu_lane_lp_eco1)

signoff-top-eco2:
	$(call signoff_run,ordesa_tfu_lp_eco2)

$(addprefix lp-eco-,$(LP_ECO_OWN_CHECKS)): lp-eco-%: eco2-source
	@$(MAKE) --no-print-directory $(LP_VARS) $* $(LP_ECO_CHECK_VARS)
