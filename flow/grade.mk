# SPEED GRADE AT 1.2 GHZ
# The grade builds the released base RTL in the released outlines with its
# own constraints, settings and build folders. Every lane and top target of
# the release has a grade twin named grade-TARGET (grade-lane-place,
# grade-top-eco and so on), which runs the same rule with the grade's
# variables. The grade's top takes the grade's lanes.
GRADE_LANE := $(BUILD)/tfu_lane_1200
GRADE_TOP := $(BUILD)/ordesa_tfu_1200

# SETTINGS
GRADE_LANE_LEAK_PRICE ?= 0.15
GRADE_TOP_LEAK_PRICE ?= 0.04

GRADE_VARS := LANE=$(GRADE_LANE) TOP=$(GRADE_TOP) \
  LANE_SDC=constraints/tfu_lane_1200_func.sdc TOP_SDC=constraints/ordesa_tfu_1200_func.sdc \
  LANE_LEAK_PRICE=$(GRADE_LANE_LEAK_PRICE) TOP_LEAK_PRICE=$(GRADE_TOP_LEAK_PRICE)

.PHONY: FORCE

grade-%: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# SIGN-OFF OF THE GRADE
.PHONY: signoff-lane-1200 signoff-top-1200

signoff-lane-1200:
	$(call signoff_run,tfu_lane_1200)

signoff-top-1200:
	$(call signoff_run,ordesa_tfu_1200)
