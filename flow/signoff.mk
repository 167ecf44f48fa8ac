# SIGN-OFF
# Every level is built to its GDS and views, the lane first, since the top
# reads the lane's, and then both ECO revisions on the frozen databases; the
# speed grade's and the low-power revision's two levels are built beside
# them, the revision's metal-only ECO revisions after its own. The sign-off
# command and the project's own checks then run on the base, on the ECO
# revisions, on the speed grade, on the low-power revision and on its ECO
# revisions side by side, each on cores of its own. Every check runs even
# after an earlier one failed, and the last line adds up the groups' own
# counts, which make's error line follows in a failed group.
CHECKS := $(BUILD)/checks
CHECK_LANE ?= $(LANE)
CHECK_TOP ?= $(TOP)
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_BASE_STEPS := release-defs signoff-lane signoff-top flat-timing vt-share channels floorplan-final \
  scan-shift-lane scan-shift-top reset-xstate power-lane power-top
SIGNOFF_ECO_STEPS := signoff-eco1 signoff-eco2 eco-abstract eco-flat-timing eco-vt-share eco-channels \
  eco-floorplan-final eco-scan-shift-lane eco-scan-shift-top eco-reset-xstate
SIGNOFF_BASE_CPUS ?= 0-2
SIGNOFF_ECO_CPUS ?= 3-5
SIGNOFF_GRADE_CPUS ?= 6-8
SIGNOFF_LP_CPUS ?= 9-11
SIGNOFF_LP_ECO_CPUS ?= 12-14

.PHONY: signoff signoff-steps signoff-build release-build signoff-lane signoff-top flat-timing vt-share channels floorplan-final

signoff: signoff-build
	@mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_BASE_STEPS)" \
	  CPUS=$(SIGNOFF_BASE_CPUS) TOP_CPUS=$(SIGNOFF_BASE_CPUS) > $(CHECKS)/steps_base.log 2>&1 & \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_GRADE_STEPS)" \
	  CPUS=$(SIGNOFF_GRADE_CPUS) TOP_CPUS=$(SIGNOFF_GRADE_CPUS) > $(CHECKS)/steps_grade.log 2>&1 & \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_LP_STEPS)" \
	  CPUS=$(SIGNOFF_LP_CPUS) TOP_CPUS=$(SIGNOFF_LP_CPUS) > $(CHECKS)/steps_lp.log 2>&1 & \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_LP_ECO_STEPS)" \
	  CPUS=$(SIGNOFF_LP_ECO_CPUS) TOP_CPUS=$(SIGNOFF_LP_ECO_CPUS) > $(CHECKS)/steps_lp_eco.log 2>&1 & \
	  $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_ECO_STEPS)" \
	  CPUS=$(SIGNOFF_ECO_CPUS) TOP_CPUS=$(SIGNOFF_ECO_CPUS) > $(CHECKS)/steps_eco.log 2>&1; \
	  wait; \
	  cat $(CHECKS)/steps_base.log $(CHECKS)/steps_eco.log $(CHECKS)/steps_grade.log $(CHECKS)/steps_lp.log $(CHECKS)/steps_lp_eco.log; \
	  for log in $(CHECKS)/steps_base.log $(CHECKS)/steps_eco.log $(CHECKS)/steps_grade.log $(CHECKS)/steps_lp.log $(CHECKS)/steps_lp_eco.log; do \
	    grep -a -E '^group: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1; \
	  done | \
	  awk '/passed,.*failed$$/ { passed += $$2; failed += $$4; lines++ } \
	    END { if (lines != 5) failed++; printf "%d passed, %d failed\n", passed, failed; exit (failed > 0) }'

signoff-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step SCAN_TOP_STAGE=6_final; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$step failed"; \
	  fi; \
	done; \
	echo "group: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release's levels, the speed grade's and the low-power revision's are
# built side by side, each on cores of its own at the thread counts of
# their runs.
SIGNOFF_BUILD_CPUS ?= 0-4
SIGNOFF_GRADE_BUILD_CPUS ?= 5-9
SIGNOFF_LP_BUILD_CPUS ?= 10-14

signoff-build:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory grade-signoff-build CPUS=$(SIGNOFF_GRADE_BUILD_CPUS) TOP_CPUS=$(SIGNOFF_GRADE_BUILD_CPUS) \
	  > $(BUILD)/grade_build.log 2>&1 & grade=$$!; \
	  { $(MAKE) --no-print-directory lp-signoff-build CPUS=$(SIGNOFF_LP_BUILD_CPUS) TOP_CPUS=$(SIGNOFF_LP_BUILD_CPUS) && \
	    $(MAKE) --no-print-directory lp-eco-signoff-build CPUS=$(SIGNOFF_LP_BUILD_CPUS) TOP_CPUS=$(SIGNOFF_LP_BUILD_CPUS); } \
	  > $(BUILD)/lp_build.log 2>&1 & lp=$$!; \
	  $(MAKE) --no-print-directory release-build CPUS=$(SIGNOFF_BUILD_CPUS) TOP_CPUS=$(SIGNOFF_BUILD_CPUS); release=$$?; \
	  wait $$grade; grade_status=$$?; wait $$lp; lp_status=$$?; \
	  tail -40 $(BUILD)/grade_build.log; tail -40 $(BUILD)/lp_build.log; \
	  [ $$release -eq 0 ] && [ $$grade_status -eq 0 ] && [ $$lp_status -eq 0 ]

release-build:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(MAKE) --no-print-directory top-gds top-views
	$(MAKE) --no-print-directory eco1-gds eco1-views
	$(MAKE) --no-print-directory eco2-gds eco2-views
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory stage-table

# STAGE FIGURES OF THE FOUR DATABASES
# One table of every saved stage's figures, read from the reports beside
# the databases. A missing report or a line it cannot read stops the build.
STAGE_TABLE := $(CHECKS)/stage_figures.csv
STAGE_RUN ?= build

.PHONY: stage-table stage-table-base

stage-table: lane-figures top-figures eco-figures
	@mkdir -p $(CHECKS)
	python3 scripts/stage_table.py $(STAGE_TABLE) $(STAGE_TABLE_BASE) \
	  $(STAGE_RUN)/tfu_lane_eco1=$(ECO1)/6_final.figures $(STAGE_RUN)/ordesa_tfu_eco2=$(ECO2)/6_final.figures
	@cat $(STAGE_TABLE)

# A speed grade's table holds its two levels alone.
STAGE_TABLE_BASE = $(foreach stage,$(LANE_STAGES),$(STAGE_RUN)/tfu_lane$(GRADE_SUFFIX)=$(LANE)/$(word 1,$(subst :, ,$(stage))).figures) \
  $(foreach stage,$(TOP_STAGES),$(STAGE_RUN)/ordesa_tfu$(GRADE_SUFFIX)=$(TOP)/$(word 1,$(subst :, ,$(stage))).figures)

stage-table-base: lane-figures top-figures
	@mkdir -p $(CHECKS)
	python3 scripts/stage_table.py $(STAGE_TABLE) $(STAGE_TABLE_BASE)
	@cat $(STAGE_TABLE)

# SIGN-OFF COMMAND
# Only SIGNOFF PASS counts. The release bars leave nothing open.
# $(call signoff_run,name)
define signoff_run
	@mkdir -p $(CHECKS)
	$(PIN) signoff run signoff/$(1).toml --release --out $(SIGNOFF_OUT)/$(1)_release > $(CHECKS)/signoff_$(1).log 2>&1; \
	  status=$$?; tail -3 $(CHECKS)/signoff_$(1).log; \
	  [ $$status -eq 0 ] && tail -1 $(CHECKS)/signoff_$(1).log | grep -q '^SIGNOFF PASS'
endef

signoff-lane:
	$(call signoff_run,tfu_lane)

signoff-top:
	$(call signoff_run,ordesa_tfu)

# FLAT TIMING
# The top's netlist linked with the lanes' netlists, each level with its own
# parasitics, in one session for each mode and corner.
FLAT_TIMING := $(CHECKS)/flat_timing
FLAT_TOP_VIEWS ?= $(CHECK_TOP)/views
FLAT_CASES := func-slow func-fast shift-slow shift-fast

.PHONY: $(addprefix flat-timing-,$(FLAT_CASES))

flat-timing: $(addprefix flat-timing-,$(FLAT_CASES))

$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%:
	@mkdir -p $(FLAT_TIMING)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  sdc=$(TOP_SDC); [ $$mode = func ] || sdc=constraints/ordesa_tfu_$$mode.sdc; \
	  MODE=$$mode CORNER=$$corner SDC=$$sdc \
	  TOP_NETLIST=$(FLAT_TOP_VIEWS)/ordesa_tfu.v TOP_SPEF=$(FLAT_TOP_VIEWS)/ordesa_tfu_$$corner.spef \
	  LANE_NETLIST=$(LANE_VIEWS)/tfu_lane.v LANE_SPEF=$(LANE_VIEWS)/tfu_lane_$$corner.spef \
	  $(PIN) sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TIMING)/$*.log 2>&1; \
	  status=$$?; grep -E '^(func|shift) +(slow|fast) +(setup|hold) +WNS|^FLAT TIMING' $(FLAT_TIMING)/$*.log; \
	  [ $$status -eq 0 ] && grep -q '^FLAT TIMING PASS' $(FLAT_TIMING)/$*.log

# SLVT SHARE
vt-share:
	tclsh scripts/vt_share.tcl tfu_lane=$(CHECK_LANE)/6_final.def ordesa_tfu=$(CHECK_TOP)/6_final.def

# TOP CHANNELS
channels:
	DEF=$(CHECK_TOP)/6_final.def LANE_LEF=$(LANE_LEF) $(PIN) openroad -no_init -no_splash -exit -threads 1 scripts/channels.tcl

# FLOORPLAN AND SCAN TARGETS ON THE FINAL LAYOUTS
# A speed grade's outline and pins are compared with the released layout's.
REFERENCE_LANE_DEF ?=
REFERENCE_TOP_DEF ?=

floorplan-final:
	LEVEL=tfu_lane DEF=$(CHECK_LANE)/6_final.def $(if $(REFERENCE_LANE_DEF),REFERENCE_DEF=$(REFERENCE_LANE_DEF)) \
	  $(PIN) openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=ordesa_tfu DEF=$(CHECK_TOP)/6_final.def LANE_LEF=$(LANE_LEF) $(if $(REFERENCE_TOP_DEF),REFERENCE_DEF=$(REFERENCE_TOP_DEF)) \
	  $(PIN) openroad -no_init -exit scripts/check_floorplan.tcl

# STAGE DEFS OF THE RELEASE AND THE GRADE
# Later revisions must leave the release's and the grade's layouts exactly
# as released: every stage DEF is compared with the checksums of release 1.0
# and of the grade's layout runs.
.PHONY: release-defs grade-defs
RELEASE_DEF_SUMS ?= runs/release-1.0-defs.sha256
GRADE_DEF_SUMS ?= runs/grade-defs.sha256

release-defs:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(RELEASE_DEF_SUMS))

grade-defs:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(GRADE_DEF_SUMS))
