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
