# POWER BY CLASS
# One sign-off run's power split by class (each macro and its clock pins,
# flip-flops by unit, clock tree, clock gates, buffers by the stage that
# inserted them, other logic, leakage and the SRAM power of the
# specification), as RST and CSV for the run records. The layout folder's
# stage DEFs tell which stage inserted each buffer, so the stage list names
# them in flow order, the first one holding synthesis's cells. No table is
# written unless its rows add up to the run's power_mw.
POWER_OUT ?= $(BUILD)/power
LANE_POWER_STAGES ?= 2_floorplan:synthesis 3_1_scan:scan 3_2_pdn:power_grid 4_place:placement \
  5_cts:clock_tree 6_route:global_route 6_final:ECO
TOP_POWER_STAGES ?= 2_floorplan:synthesis 3_1_scan:scan 3_2_pdn:power_grid 4_place:placement \
  5_cts:clock_tree 5_1_grt:global_route 5_2_route:detailed_route 6_final:ECO
LANE_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/tfu_lane$(GRADE_SUFFIX)_release
TOP_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/ordesa_tfu$(GRADE_SUFFIX)_release

# $(call power_table,signoff folder,layout folder,stages,layout run,options)
define power_table
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_table.py --signoff $(1) --layout $(2) --stages "$(3)" --run "$(4)" $(5) \
	  --rst $(POWER_OUT)/$(notdir $(1)).rst --csv $(POWER_OUT)/$(notdir $(1)).csv
endef

.PHONY: power-table power-lane power-top power-table-fails

# Any run: make power-table POWER_SIGNOFF=... POWER_LAYOUT=... POWER_STAGES="..."
power-table:
	$(call power_table,$(POWER_SIGNOFF),$(POWER_LAYOUT),$(POWER_STAGES),$(POWER_RUN),$(addprefix --block ,$(POWER_BLOCKS)))

power-lane:
	$(call power_table,$(LANE_POWER_SIGNOFF),$(LANE),$(LANE_POWER_STAGES),$(LANE_RUN))

# Each lane counts in the top with the power_mw of the lane's own run.
power-top:
	$(call power_table,$(TOP_POWER_SIGNOFF),$(TOP),$(TOP_POWER_STAGES),$(TOP_RUN),--block tfu_lane=$(LANE_POWER_SIGNOFF)/report.json)

# BAD INPUTS
# Copies of the lane's sign-off folder, one with its instance table cut off
# in the middle of a line and one whose power_mw is 0.5 mW above the sum of
# its instances. The generator must refuse both.
POWER_BAD := $(POWER_OUT)/bad

power-table-fails:
	@rm -rf $(POWER_BAD)
	@for case in truncated disagreeing; do \
	  mkdir -p $(POWER_BAD)/$$case/power && \
	  cp -r $(LANE_POWER_SIGNOFF)/report.json $(LANE_POWER_SIGNOFF)/activity $(POWER_BAD)/$$case && \
	  cp $(LANE_POWER_SIGNOFF)/power/clocks.log $(LANE_POWER_SIGNOFF)/power/macro*.lib \
	    $(LANE_POWER_SIGNOFF)/power/instances.tsv $(POWER_BAD)/$$case/power || exit 1; \
	done
	head -c -200 $(LANE_POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/truncated/power/instances.tsv
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] += 0.5; \
	  json.dump(report, open(sys.argv[2], 'w'), indent=1)" $(LANE_POWER_SIGNOFF)/report.json $(POWER_BAD)/disagreeing/report.json
	@for case in truncated disagreeing; do \
	  if python3 scripts/power_table.py --signoff $(POWER_BAD)/$$case --layout $(LANE) --stages "$(LANE_POWER_STAGES)" \
	    --rst $(POWER_BAD)/$$case.rst --csv $(POWER_BAD)/$$case.csv > $(POWER_BAD)/$$case.log 2>&1; then \
	    echo "power table: the $$case sign-off folder was accepted"; exit 1; \
	  fi; \
	  grep '^power_table: ' $(POWER_BAD)/$$case.log || { echo "power table: the $$case folder ended without a message"; exit 1; }; \
	done
	@echo "power table: both bad sign-off folders were refused"
