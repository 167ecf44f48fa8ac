# SPEED GRADE AT 1.2 GHZ
# The grade builds the released base RTL in the released outlines and pin
# plans with its own constraints, settings and build folders. Every lane and
# top target of the release has a grade twin named grade-TARGET
# (grade-lane-place, grade-top-eco and so on), which runs the same rule with
# the grade's variables. The grade's top takes the grade's lanes.
GRADE_LANE := $(BUILD)/tfu_lane_1200
GRADE_TOP := $(BUILD)/ordesa_tfu_1200

# SETTINGS
GRADE_LANE_LEAK_PRICE ?= 0.15
GRADE_TOP_LEAK_PRICE ?= 0.04
GRADE_SRAM_POWER_MW := fakeram_256x64 4.0 fakeregfile_64x64 2.9 fakeregfile_128x64 2.9

# Layout runs of the grade's databases, named in the hand-off manifests.
GRADE_LANE_RUN ?= grade-g2
GRADE_TOP_RUN ?= grade-g3

GRADE_VARS := LANE=$(GRADE_LANE) TOP=$(GRADE_TOP) GRADE_SUFFIX=_1200 \
  LANE_SDC=constraints/tfu_lane_1200_func.sdc TOP_SDC=constraints/ordesa_tfu_1200_func.sdc \
  LANE_LEAK_PRICE=$(GRADE_LANE_LEAK_PRICE) TOP_LEAK_PRICE=$(GRADE_TOP_LEAK_PRICE) \
  LANE_PIN_PLAN=flow/lane/pin_plan.tcl TOP_PIN_PLAN=flow/top/pin_plan.tcl \
  LANE_RUN=$(GRADE_LANE_RUN) TOP_RUN=$(GRADE_TOP_RUN) \
  CHECKS=$(BUILD)/checks_1200 SCAN_BUILD=$(BUILD)/scan_1200 SIM_BUILD=$(BUILD)/tb_1200 \
  SIM_PERIOD=+period_ns=0.833 SRAM_POWER_MW="$(GRADE_SRAM_POWER_MW)" \
  REFERENCE_LANE_DEF=$(BUILD)/tfu_lane/6_final.def REFERENCE_TOP_DEF=$(BUILD)/ordesa_tfu/6_final.def

.PHONY: FORCE grade grade-signoff-build

grade-%: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# Files of the grade's build folders: make grade GOALS="build/..."
grade: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GOALS)

# BUILD
# Both levels to GDS and views, the hand-off folders and the stage table.
grade-signoff-build:
	$(MAKE) --no-print-directory grade-lane-gds grade-lane-views
	$(MAKE) --no-print-directory grade-top-gds grade-top-views
	$(MAKE) --no-print-directory grade-handoff-base
	$(MAKE) --no-print-directory grade-stage-table-base

# SIGN-OFF OF THE GRADE
# The sign-off command and the release's own checks, with the outline and
# pins compared with the released layouts.
SIGNOFF_GRADE_STEPS := grade-defs grade-signoff-lane-1200 grade-signoff-top-1200 grade-flat-timing grade-vt-share \
  grade-channels grade-floorplan-final grade-scan-shift-lane grade-scan-shift-top grade-reset-xstate

.PHONY: signoff-lane-1200 signoff-top-1200

signoff-lane-1200:
	$(call signoff_run,tfu_lane_1200)

signoff-top-1200:
	$(call signoff_run,ordesa_tfu_1200)

# PIN PLANS
# The grade's pins are those of the released floorplans, written out once
# and committed, so that the grade builds without the release.
.PHONY: pin-plans

pin-plans: $(LANE)/2_floorplan.odb $(TOP)/2_floorplan.odb
	python3 scripts/pin_plan.py $(LANE)/2_floorplan.def flow/lane/pin_plan.tcl
	python3 scripts/pin_plan.py $(TOP)/2_floorplan.def flow/top/pin_plan.tcl
