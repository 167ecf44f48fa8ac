# LOW-POWER REVISION AT 1.06 GHZ
# The revision builds the released base with LOW_POWER set (the build define
# TFU_LOW_POWER) in the released outlines and pin plans, with the release's
# constraints and its own settings and build folders. Every lane and top
# target has a twin named lp-TARGET (lp-lane-place, lp-top-eco and so on).
# The revision's top takes the revision's lanes.
LP_LANE := $(BUILD)/tfu_lane_lp
LP_TOP := $(BUILD)/ordesa_tfu_lp

# Layout runs of the revision's databases, named in the hand-off manifests.
LP_LANE_RUN ?= lp-s3
LP_TOP_RUN ?= lp-s3

# SETTINGS
# Hold is repaired on the routed stages' wires only and at ends that miss
# the margin, the lane keeping 8 ps in hand after extraction for the flat
# timing of the top, and repair at global route buffers no net for
# crosstalk alone.
LP_VARS = LANE=$(LP_LANE) TOP=$(LP_TOP) GRADE_SUFFIX=_lp \
  RTL_DEFINES=TFU_LOW_POWER SIM_DEFINES=TFU_LOW_POWER \
  LANE_PIN_PLAN=flow/lane/pin_plan.tcl TOP_PIN_PLAN=flow/top/pin_plan.tcl \
  LANE_RUN=$(LP_LANE_RUN) TOP_RUN=$(LP_TOP_RUN) \
  CHECKS=$(BUILD)/checks_lp SCAN_BUILD=$(BUILD)/scan_lp SIM_BUILD=$(BUILD)/tb_lp \
  CTS_HOLD_REPAIR=0 LANE_ECO_HOLD_MARGIN=8 HOLD_ARGS="$(LOW_POWER_HOLD_ARGS)" PRE_GLOBAL_ROUTE_TCL=$(LOW_POWER_ROUTE_HOOK) \
  LANE_SPARE_GRID="7 4" LANE_SPARE_ANCHORS=2 TOP_SPARE_GRID="21 2" \
  REFERENCE_LANE_DEF=$(BUILD)/tfu_lane/6_final.def REFERENCE_TOP_DEF=$(BUILD)/ordesa_tfu/6_final.def

.PHONY: lp lp-signoff-build signoff-lane-lp signoff-top-lp

lp-%: FORCE
	$(MAKE) --no-print-directory $(LP_VARS) $*

# Files of the revision's build folders: make lp GOALS="build/..."
lp: FORCE
	$(MAKE) --no-print-directory $(LP_VARS) $(GOALS)

# BUILD
lp-signoff-build:
	$(MAKE) --no-print-directory lp-lane-gds lp-lane-views
	$(MAKE) --no-print-directory lp-top-gds lp-top-views
	$(MAKE) --no-print-directory lp-handoff-base
	$(MAKE) --no-print-directory lp-stage-table-base

# SIGN-OFF OF THE REVISION
# The revision's stage DEFs against those of its layout run lp-s3, the
# spare cells after every stage with their pin access, the spare and scan
# checks' own failing cases, the release's checks, the directed core reset
# case on the revision's RTL and final netlists, the error records case on
# its RTL, and the power tables by class of both levels.
SIGNOFF_LP_STEPS := lp-defs lp-lane-spares lp-top-spares lp-spare-check-fails lp-scan-check-fails lp-spare-access-fails \
  lp-signoff-lane-lp lp-signoff-top-lp lp-flat-timing lp-vt-share \
  lp-channels lp-floorplan-final lp-scan-shift-lane lp-scan-shift-top lp-reset-xstate \
  lp-core-reset-case lp-core-reset-case-gates lp-error-records-case lp-power-lane lp-power-top

signoff-lane-lp:
	$(call signoff_run,tfu_lane_lp)

signoff-top-lp:
	$(call signoff_run,ordesa_tfu_lp)

# STAGE DEFS
.PHONY: lp-defs
LP_DEF_SUMS ?= runs/lp-defs.sha256

lp-defs:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(LP_DEF_SUMS))
