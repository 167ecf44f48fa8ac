# FUNCTIONAL ECOS
# Each revision's sources are a copy of the frozen design with the patches of
# eco/ applied in order. ECO 2's top holds ECO 1's lanes, so its copy takes
# both sets.
ECO_SOURCES := rtl macros model tb designs tools
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f 2>/dev/null)

.PHONY: eco1-source eco2-source

eco1-source: $(BUILD)/eco1/src/.patched
eco2-source: $(BUILD)/eco2/src/.patched

# $(call eco_copy,patches)
define eco_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SOURCES) $(@D)/
	for patch in $(1); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	touch $@
endef

$(BUILD)/eco1/src/.patched: $(ECO_SOURCE_FILES) $(ECO1_PATCHES)
	$(call eco_copy,$(abspath $(ECO1_PATCHES)))

$(BUILD)/eco2/src/.patched: $(ECO_SOURCE_FILES) $(ECO2_PATCHES)
	$(call eco_copy,$(abspath $(ECO2_PATCHES)))

# ECO 1: THE LANE
# The patched RTL is synthesized in full as the reference of the equivalence
# check. The layout is the frozen lane's routed database, edited where the
# patch finder locates the old rounding decision in the kept tfu_round.
ECO1 := $(BUILD)/tfu_lane_eco1
ECO1_RTL = $(addprefix $(BUILD)/eco1/src/,$(LANE_RTL))
ECO1_ENV := DESIGN=tfu_lane BUILD_DIR=$(ECO1) SDC_FUNC=$(LANE_SDC) THREADS=$(THREADS) ROUTING_LAYERS=M2-M6

.PHONY: eco1-synth eco1 eco1-gds eco1-views

eco1-synth: $(ECO1)/synth/synth.v
eco1: $(ECO1)/6_final.odb
eco1-gds: $(ECO1)/6_final.gds
eco1-views: $(ECO1)/views/tfu_lane.lef

$(ECO1)/stamps/synth: FORCE | $(BUILD)/eco1/src/.patched
	$(call checksum,$(ECO1_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(COMMON_TCL),$(LANE_SYNTH_ENV))

$(ECO1)/synth/synth.v: $(ECO1)/stamps/synth
	@mkdir -p $(ECO1)/logs $(@D)
	$(LANE_SYNTH_ENV) SYNTH_DIR=$(@D) SYNTH_RTL="$(ECO1_RTL)" $(call synthesize,$(ECO1)/logs/1_synth.log)

ECO_SCRIPTS := flow/eco/functional.tcl flow/eco/patch_points.py flow/eco/netlist.py

$(ECO1)/stamps/eco: FORCE | $(LANE)/6_final.odb $(ECO1)/synth/synth.v
	$(call checksum,$(LANE)/6_final.odb $(LANE)/synth/synth.v $(ECO1)/synth/synth.v $(ECO_SCRIPTS) $(LANE_LATE_TCL) $(LANE_SDC))

$(ECO1)/6_final.odb: $(ECO1)/stamps/eco
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(ECO1_ENV) BASE_DB=$(LANE)/6_final.odb BASE_SYNTH=$(LANE)/synth/synth.v ECO_SYNTH=$(ECO1)/synth/synth.v ECO=round \
	  $(call layout,flow/eco/functional.tcl,$(ECO1)/logs/6_eco.log)

$(ECO1)/6_final.def: $(ECO1)/6_final.odb

$(ECO1)/6_final.figures: $(ECO1)/6_final.odb $(STAGE_FIGURES_TCL) $(LANE_SDC)
	$(ECO1_ENV) STAGE=6_final STEP=eco SIGNAL_LAYERS=M2-M6 $(call layout,flow/common/stage_figures.tcl,$(ECO1)/logs/6_final_figures.log)

$(ECO1)/6_final.gds: $(ECO1)/6_final.odb flow/common/gds.py
	GDS_ALLOW_EMPTY="fakeram_* fakeregfile_*" $(PIN) $(KLAYOUT_PYTHON) flow/common/gds.py $(ECO1)/6_final.def $@ > $(ECO1)/logs/6_gds.log 2>&1 || { tail -20 $(ECO1)/logs/6_gds.log; exit 1; }

$(ECO1)/views/tfu_lane.lef: $(ECO1)/6_final.odb flow/lane/views.tcl $(LANE_LATE_TCL) $(LANE_SDC)
	@mkdir -p $(@D)
	$(foreach corner,$(LANE_CORNERS),$(ECO1_ENV) CORNERS=$(corner) SOURCE=6_final $(call layout,flow/lane/views.tcl,$(ECO1)/logs/views_$(corner).log) &&) true

# ECO 2: THE TOP
# The top's routed database holds ECO 1's lanes through the unchanged
# abstract, timed by ECO 1's views.
ECO2 := $(BUILD)/ordesa_tfu_eco2
ECO2_RTL = $(addprefix $(BUILD)/eco2/src/,$(TOP_RTL))
ECO1_LIBS := $(foreach corner,slow typical fast,$(ECO1)/views/tfu_lane_$(corner).lib)
ECO2_ENV := DESIGN=ordesa_tfu BUILD_DIR=$(ECO2) SDC_FUNC=$(TOP_SDC) THREADS=$(TOP_THREADS) ROUTING_LAYERS=M2-M7 \
  BLOCK_LEFS=$(LANE_LEF) BLOCK_LIBS_SLOW=$(ECO1)/views/tfu_lane_slow.lib \
  BLOCK_LIBS_TYPICAL=$(ECO1)/views/tfu_lane_typical.lib BLOCK_LIBS_FAST=$(ECO1)/views/tfu_lane_fast.lib
ECO2_SYNTH_ENV := $(TOP_SYNTH_ENV) SYNTH_DIR=$(ECO2)/synth SYNTH_RTL="$(ECO2_RTL)" \
  SYNTH_BLOCK_LIBS=$(ECO1)/views/tfu_lane_slow.lib
$(ECO2)/%: PIN := taskset -c $(TOP_CPUS)

.PHONY: eco2-synth eco2 eco2-gds eco2-views eco2-abstract

eco2-synth: $(ECO2)/synth/synth.v
eco2: $(ECO2)/6_final.odb
eco2-gds: $(ECO2)/6_final.gds
eco2-views: $(ECO2)/views/ordesa_tfu.lef
eco2-abstract: $(ECO2)/abstract/ordesa_tfu.lef

$(ECO2)/stamps/synth: FORCE | $(BUILD)/eco2/src/.patched $(ECO1)/views/tfu_lane.lef
	$(call checksum,$(ECO2_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TCL) $(ECO1)/views/tfu_lane_slow.lib,$(ECO2_SYNTH_ENV))

$(ECO2)/synth/synth.v: $(ECO2)/stamps/synth
	@mkdir -p $(ECO2)/logs $(@D)
	$(ECO2_SYNTH_ENV) $(call synthesize,$(ECO2)/logs/1_synth.log)

$(ECO2)/stamps/eco: FORCE | $(TOP)/6_final.odb $(ECO2)/synth/synth.v $(ECO1)/views/tfu_lane.lef
	$(call checksum,$(TOP)/6_final.odb $(TOP)/synth/synth.v $(ECO2)/synth/synth.v $(ECO_SCRIPTS) $(TOP_CORNER_TCL) $(TOP_SDC) $(LANE_LEF) $(ECO1_LIBS))

$(ECO2)/6_final.odb: $(ECO2)/stamps/eco
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	$(ECO2_ENV) BASE_DB=$(TOP)/6_final.odb BASE_SYNTH=$(TOP)/synth/synth.v ECO_SYNTH=$(ECO2)/synth/synth.v ECO=credit \
	  $(call layout,flow/eco/functional.tcl,$(ECO2)/logs/6_eco.log)

$(ECO2)/6_final.def: $(ECO2)/6_final.odb

$(ECO2)/6_final.figures: $(ECO2)/6_final.odb $(STAGE_FIGURES_TCL) $(TOP_SDC)
	$(ECO2_ENV) STAGE=6_final STEP=eco SIGNAL_LAYERS=M2-M7 $(call layout,flow/common/stage_figures.tcl,$(ECO2)/logs/6_final_figures.log)

.PHONY: eco-figures

eco-figures: $(ECO1)/6_final.figures $(ECO2)/6_final.figures

$(ECO2)/stamps/gds: FORCE | $(ECO2)/6_final.odb $(ECO1)/6_final.gds
	$(call checksum,$(ECO2)/6_final.def $(ECO1)/6_final.gds $(LANE_LEF) flow/top/gds.py)

$(ECO2)/6_final.gds: $(ECO2)/stamps/gds
	$(PIN) $(KLAYOUT_PYTHON) flow/top/gds.py $(ECO2)/6_final.def $(LANE_LEF) $(ECO1)/6_final.gds $@ > $(ECO2)/logs/6_gds.log 2>&1 || { tail -20 $(ECO2)/logs/6_gds.log; exit 1; }

$(ECO2)/views/ordesa_tfu.lef: $(ECO2)/6_final.odb flow/top/views.tcl $(TOP_CORNER_TCL) $(TOP_SDC)
	@mkdir -p $(@D)
	$(foreach corner,$(TOP_CORNERS),$(ECO2_ENV) CORNERS=$(corner) $(call layout,flow/top/views.tcl,$(ECO2)/logs/views_$(corner).log) &&) true

$(ECO2)/abstract/ordesa_tfu.lef: $(ECO2)/6_final.odb $(TOP_ABSTRACT_SCRIPTS)
	$(call top_abstract,$<,$(ECO2)/logs/top_abstract.log)

# ABSTRACT OF THE ECO 1 LANE
# The top of ECO 2 keeps the frozen lane abstract, so the abstract written
# from ECO 1's database by the same steps must equal it.
$(ECO1)/lane/tfu_lane.lef: $(ECO1)/6_final.odb $(ABSTRACT_SCRIPTS)
	$(call edge_abstract,$<,$(ECO1)/logs/lane_abstract.log)

.PHONY: eco-abstract
eco-abstract: $(ECO1)/lane/tfu_lane.lef
	@if cmp -s $< $(TOP)/lane/tfu_lane.lef; then \
	  echo "ECO 1 lane abstract equals the frozen lane's"; \
	else \
	  echo "ECO 1 lane abstract differs from the frozen lane's"; \
	  diff $< $(TOP)/lane/tfu_lane.lef | head -20; exit 1; \
	fi

# SIGN-OFF OF THE ECO REVISIONS
# The project's own checks run again on ECO 1's lanes under ECO 2's top,
# with their outputs kept apart from the base's.
ECO_CHECK_VARS = CHECK_LANE=$(ECO1) CHECK_TOP=$(ECO2) LANE_VIEWS=$(ECO1)/views \
  SCAN_LANE_DIR=$(ECO1) SCAN_TOP_DIR=$(ECO2) \
  CHECKS=$(BUILD)/checks_eco SCAN_BUILD=$(BUILD)/scan_eco SIM_BUILD=$(BUILD)/tb_eco \
  XSTATE_RTL="$(addprefix $(BUILD)/eco2/src/,$(SIM_RTL))" SCAN_TOP_STAGE=6_final
ECO_OWN_CHECKS := flat-timing vt-share channels floorplan-final scan-shift-lane scan-shift-top reset-xstate

.PHONY: signoff-eco1 signoff-eco2 $(addprefix eco-,$(ECO_OWN_CHECKS))

signoff-eco1:
	$(call signoff_run,tfu_lane_eco1)

signoff-eco2:
	$(call signoff_run,ordesa_tfu_eco2)

$(addprefix eco-,$(ECO_OWN_CHECKS)): eco-%: eco2-source
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# HAND-OFF VIEWS
# One folder for each database: GDS, netlist, parasitics and Liberty for
# each corner, the sign-off constraints of each mode and the block's
# abstract. The lanes' abstract is the one the top was routed with. Each
# abstract is read back against the folder's slow Liberty and the die of
# its database, and the manifest is written last, so a folder without one
# is incomplete.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SCRIPTS := scripts/check_abstract.tcl scripts/handoff_manifest.py

# Layout runs of the released databases, named in the manifests.
LANE_RUN ?= lane-r5
TOP_RUN ?= top-r4
ECO1_RUN ?= eco1-r1
ECO2_RUN ?= eco2-r1

.PHONY: handoff handoff-base

handoff: handoff-base $(addsuffix /MANIFEST.sha256,$(addprefix $(HANDOFF)/,tfu_lane_eco1 ordesa_tfu_eco2))

# A speed grade's folders carry its name (GRADE_SUFFIX).
GRADE_SUFFIX ?=
handoff-base: $(addsuffix /MANIFEST.sha256,$(addprefix $(HANDOFF)/,tfu_lane$(GRADE_SUFFIX) ordesa_tfu$(GRADE_SUFFIX)))

# $(call handoff_copy,source folder,design,abstract,function-mode constraints)
define handoff_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(1)/6_final.gds $(@D)/$(2).gds
	cp $(1)/views/$(2).v $(@D)/$(2).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(1)/views/$(2)_$(corner).spef $(1)/views/$(2)_$(corner).lib $(@D)/ &&) true
	cp $(4) constraints/$(2)_shift.sdc $(@D)/
	cp $(3) $(@D)/$(2).lef
	$(if $(wildcard $(1)/spares.csv),cp $(1)/spares.csv $(@D)/$(2)_spares.csv)
endef

# The top's abstract must also carry every supply strap of the routed DEF
# on the layer given as a pin shape of its net.
# $(call handoff_finish,source folder,design,run[,supply strap layer])
define handoff_finish
	CELL=$(2) ABSTRACT=$(@D)/$(2).lef LIBERTY=$(@D)/$(2)_slow.lib DEF=$(1)/6_final.def STRAP_LAYER=$(4) \
	  $(PIN) openroad -no_init -exit scripts/check_abstract.tcl > $(1)/logs/handoff_abstract.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^abstract check' $(1)/logs/handoff_abstract.log; exit $$status
	python3 scripts/handoff_manifest.py $(@D) --run $(3) --database $(1)/6_final.odb
endef

$(HANDOFF)/tfu_lane$(GRADE_SUFFIX)/MANIFEST.sha256: $(LANE)/6_final.gds $(LANE)/views/tfu_lane.lef $(TOP)/lane/tfu_lane.lef $(HANDOFF_SCRIPTS)
	$(call handoff_copy,$(LANE),tfu_lane,$(TOP)/lane/tfu_lane.lef,$(LANE_SDC))
	$(call handoff_finish,$(LANE),tfu_lane,$(LANE_RUN))

$(HANDOFF)/tfu_lane_eco1/MANIFEST.sha256: $(ECO1)/6_final.gds $(ECO1)/views/tfu_lane.lef $(TOP)/lane/tfu_lane.lef $(HANDOFF_SCRIPTS)
	$(call handoff_copy,$(ECO1),tfu_lane,$(TOP)/lane/tfu_lane.lef,constraints/tfu_lane_func.sdc)
	$(call handoff_finish,$(ECO1),tfu_lane,$(ECO1_RUN))

$(HANDOFF)/ordesa_tfu$(GRADE_SUFFIX)/MANIFEST.sha256: $(TOP)/6_final.gds $(TOP)/views/ordesa_tfu.lef $(TOP)/abstract/ordesa_tfu.lef $(HANDOFF_SCRIPTS)
	$(call handoff_copy,$(TOP),ordesa_tfu,$(TOP)/abstract/ordesa_tfu.lef,$(TOP_SDC))
	$(call handoff_finish,$(TOP),ordesa_tfu,$(TOP_RUN),$(SUPPLY_PIN_LAYER))

$(HANDOFF)/ordesa_tfu_eco2/MANIFEST.sha256: $(ECO2)/6_final.gds $(ECO2)/views/ordesa_tfu.lef $(ECO2)/abstract/ordesa_tfu.lef $(HANDOFF_SCRIPTS)
	$(call handoff_copy,$(ECO2),ordesa_tfu,$(ECO2)/abstract/ordesa_tfu.lef,constraints/ordesa_tfu_func.sdc)
	$(call handoff_finish,$(ECO2),ordesa_tfu,$(ECO2_RUN),$(SUPPLY_PIN_LAYER))

# SUPPLY PIN FAULTS
# The hand-off check must fail on copies of the release top's abstract with
# one strap pin removed, one moved to the other supply, one under the
# obstruction, and on the abstract as it was before its supply pins. Each
# case passes only when exactly its listed verdicts fail.
ABSTRACT_FAULTS := $(BUILD)/checks/abstract_faults
ABSTRACT_FAULT_CASES := strap_removed:supply_straps strap_on_other_net:supply_pin_shapes,supply_straps \
  strap_covered:supply_pins_open signals_only:supply_pin_shapes,supply_straps

.PHONY: handoff-abstract-faults

$(ABSTRACT_FAULTS)/signals_only.lef: $(TOP)/abstract/ordesa_tfu.lef
	@mkdir -p $(@D)
	cp $(TOP)/abstract/ordesa_tfu_signals.lef $@

$(ABSTRACT_FAULTS)/%.lef: $(TOP)/abstract/ordesa_tfu.lef scripts/supply_pin_faults.py
	@mkdir -p $(@D)
	python3 scripts/supply_pin_faults.py $* $(SUPPLY_PIN_LAYER) $< $@

handoff-abstract-faults: $(foreach case,$(ABSTRACT_FAULT_CASES),$(ABSTRACT_FAULTS)/$(firstword $(subst :, ,$(case))).lef) \
  $(TOP)/6_final.def $(TOP)/views/ordesa_tfu.lef scripts/check_abstract.tcl
	@failed=0; \
	for entry in $(ABSTRACT_FAULT_CASES); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  log=$(ABSTRACT_FAULTS)/$$1.log; \
	  CELL=ordesa_tfu ABSTRACT=$(ABSTRACT_FAULTS)/$$1.lef LIBERTY=$(TOP)/views/ordesa_tfu_slow.lib DEF=$(TOP)/6_final.def \
	    STRAP_LAYER=$(SUPPLY_PIN_LAYER) $(PIN) openroad -no_init -exit scripts/check_abstract.tcl > $$log 2>&1; status=$$?; \
	  failures=$$(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $$log | tr ' ' '_' | sort | paste -sd, -); \
	  if [ $$status -eq 1 ] && [ "$$failures" = "$$2" ]; then \
	    echo "$$1: failed as expected"; grep '^FAIL' $$log; \
	  else \
	    echo "$$1: exit $$status and failures '$$failures', not 1 and '$$2' ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
