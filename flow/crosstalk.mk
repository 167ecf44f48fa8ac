# CROSSTALK SCREEN
# Coupled extraction of a routed top and a first-order peak noise estimate
# of every net at the slow corner. XT_LAYOUT takes the DEF or database of
# any level, for example a new layout of the revision:
#   make lp-top-crosstalk XT_LAYOUT=build/ordesa_tfu_lp/6_final.def
# The release's screen also writes the key file of the nets that its repair
# at global route buffered into or over the lanes (after make
# top-repair-buffers), and the screen of another level reports the same
# nets by that file, so the release goes first.
XT_LAYOUT ?= $(TOP)/6_final.odb
XT_OUT ?= $(TOP)/crosstalk
XT_AUDIT ?= $(if $(filter $(BUILD)/ordesa_tfu,$(TOP)),$(TOP)/repair/nets.tsv)
XT_KEYS ?= $(BUILD)/ordesa_tfu/crosstalk/group.tsv

# Share of the slow corner's supply that a bump may reach
XT_THRESHOLD ?= 0.25

# Ports and drivers without a load-dependent delay (tie cells, the register
# files' fixed-delay views) hold their nets like the input ports' driving
# cell of the constraints.
XT_ASSUMED_CELL ?= BUFx4_ASAP7_75t_R

# Couplings searched over ten tracks and kept down to 0.01 fF
# Switching windows are taken from the core clock's arrivals
XT_WINDOW_CLOCK ?= clk

XT_EXTRACT_ENV = COUPLING_TRACKS=10 COUPLING_THRESHOLD=0.01 COUPLING_EXTRACT_ARGS="$(COUPLING_EXTRACT_ARGS)" \
  WINDOW_CLOCK=$(XT_WINDOW_CLOCK)

.PHONY: top-crosstalk top-crosstalk-bad-inputs

top-crosstalk:
	@$(call need_files,$(XT_LAYOUT) $(LANE_LEF) $(LANE_VIEWS)/tfu_lane_slow.lib)
	@mkdir -p $(XT_OUT)
	$(TOP_ENV) BUILD_DIR=$(XT_OUT) CORNERS=slow LAYOUT=$(XT_LAYOUT) OUT_DIR=$(XT_OUT) $(XT_EXTRACT_ENV) \
	  $(call layout,flow/common/coupling.tcl,$(XT_OUT)/coupling.log)
	python3 scripts/crosstalk_screen.py --level $(notdir $(TOP)) --spef $(XT_OUT)/coupled.spef \
	  --drivers $(XT_OUT)/drivers.tsv --liberty-list $(XT_OUT)/liberty.txt \
	  --assumed-cell $(XT_ASSUMED_CELL) --threshold $(XT_THRESHOLD) --windows $(XT_OUT)/windows.tsv \
	  --def $(if $(filter %.def,$(XT_LAYOUT)),$(XT_LAYOUT),$(XT_OUT)/layout.def) \
	  --block-lef $(LANE_LEF) --block-master tfu_lane \
	  $(if $(wildcard $(XT_AUDIT)),--group-audit $(XT_AUDIT),$(if $(wildcard $(XT_KEYS)),--group-keys $(XT_KEYS))) \
	  --out $(XT_OUT)/

# CURE LIST
# The revision's ECO stage applies the list named by CROSSTALK_CURES. make
# lp-top-crosstalk-cures screens a final layout of the revision and writes
# the list from it. A layout that already carries the list (its ECO stage's
# table of cures says so) adds the nets that it still has over the threshold
# to it. Any other layout starts a new list.
XT_CURES ?= flow/top/crosstalk_cures.tcl
XT_APPLIED = $(dir $(XT_LAYOUT))reports/6_eco_cures.tsv
XT_RUN ?= $(TOP_RUN)
XT_CURES_TARGET ?= lp-top-crosstalk-cures

.PHONY: top-crosstalk-cures

top-crosstalk-cures: top-crosstalk
	python3 scripts/crosstalk_cures.py --screen $(XT_OUT)/cures.tcl --layout $(XT_LAYOUT) --run $(XT_RUN) \
	  --target "make $(XT_CURES_TARGET) XT_LAYOUT=$(XT_LAYOUT)" \
	  $(if $(wildcard $(XT_APPLIED)),--applied $(XT_APPLIED) --previous $(XT_CURES)) --out $(XT_CURES)

# STALE CURES
# The ECO stage must stop on a list with an entry whose net the routed top
# lacks, and on one whose driver is not in it. Each case runs on
# a copy of the routed database.
XT_STALE := $(XT_OUT)/stale_cures
XT_STALE_MESSAGE := name a net or driver that this database lacks

# $(call expect_stale,case,sed expression)
define expect_stale
	@mkdir -p $(XT_STALE)/$(1)/logs $(XT_STALE)/$(1)/reports
	cp $(TOP)/5_2_route.odb $(TOP)/5_2_route.def $(XT_STALE)/$(1)/
	sed -e '$(2)' $(XT_CURES) > $(XT_STALE)/$(1)/cures.tcl
	@if cmp -s $(XT_CURES) $(XT_STALE)/$(1)/cures.tcl; then echo "stale cures: the $(1) list was not made"; exit 1; fi
	if $(TOP_ENV) BUILD_DIR=$(XT_STALE)/$(1) CROSSTALK_CURES=$(XT_STALE)/$(1)/cures.tcl $(PIN) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) \
	  flow/top/eco.tcl > $(XT_STALE)/$(1)/eco.log 2>&1; then echo "stale cures: the ECO stage took the $(1) list"; exit 1; fi
	grep -q "$(XT_STALE_MESSAGE)" $(XT_STALE)/$(1)/eco.log || { tail -20 $(XT_STALE)/$(1)/eco.log; echo "stale cures: no '$(XT_STALE_MESSAGE)'"; exit 1; }
	@grep "$(XT_STALE_MESSAGE)" $(XT_STALE)/$(1)/eco.log | sed 's/^/stale cures: $(1): /'
endef

.PHONY: top-crosstalk-stale-cures

top-crosstalk-stale-cures:
	@$(call need_files,$(TOP)/5_2_route.odb $(TOP)/5_2_route.def $(XT_CURES))
	$(call expect_stale,missing_net,0$(comma)/^  {{[^}]*}/s//  {{missing_net}/)
	$(call expect_stale,missing_driver,0$(comma)/^  {{\([^}]*\)} {[^}]*}/s//  {{\1} {missing_cell\/Y}/)
	@echo "stale cures: the ECO stage stopped on both"

# BAD INPUTS
# The screen must stop on each damaged copy of its inputs with the reason.
XT_BAD := $(XT_OUT)/bad_inputs
XT_SCREEN_ARGS = --liberty-list $(XT_OUT)/liberty.txt --assumed-cell $(XT_ASSUMED_CELL) --threshold $(XT_THRESHOLD)

# $(call expect_failure,spef,drivers,message)
define expect_failure
	if python3 scripts/crosstalk_screen.py --spef $(1) --drivers $(2) $(XT_SCREEN_ARGS) --out $(XT_BAD)/ > $(XT_BAD)/last.log 2>&1; then \
	  echo "bad inputs: the screen passed $(1) $(2)"; exit 1; fi
	grep -q "$(3)" $(XT_BAD)/last.log || { cat $(XT_BAD)/last.log; echo "bad inputs: no '$(3)'"; exit 1; }
	@sed 's/^/bad inputs: /' $(XT_BAD)/last.log
endef

top-crosstalk-bad-inputs:
	@$(call need_files,$(XT_OUT)/coupled.spef $(XT_OUT)/drivers.tsv $(XT_OUT)/liberty.txt $(XT_OUT)/windows.tsv)
	@mkdir -p $(XT_BAD)
	awk '/^\*CAP/ { cap = 1 } /^\*RES|^\*END/ { cap = 0 } !(cap && NF == 4)' $(XT_OUT)/coupled.spef > $(XT_BAD)/no_couplings.spef
	$(call expect_failure,$(XT_BAD)/no_couplings.spef,$(XT_OUT)/drivers.tsv,no coupling capacitance)
	awk '/^\*RES/ && !done { print; getline; print "1 2"; done = 1; next } 1' $(XT_OUT)/coupled.spef > $(XT_BAD)/short_line.spef
	$(call expect_failure,$(XT_BAD)/short_line.spef,$(XT_OUT)/drivers.tsv,cannot parse)
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$3 ~ /^INVx1_/ && !done { $$3 = "INVx1_UNKNOWN"; done = 1 } 1' $(XT_OUT)/drivers.tsv > $(XT_BAD)/unknown_driver.tsv
	$(call expect_failure,$(XT_OUT)/coupled.spef,$(XT_BAD)/unknown_driver.tsv,is in no Liberty file)
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$4 + 0 > 0 && !done { $$4 = "NA"; $$5 = "NA"; done = 1 } 1' $(XT_OUT)/drivers.tsv > $(XT_BAD)/no_slew.tsv
	$(call expect_failure,$(XT_OUT)/coupled.spef,$(XT_BAD)/no_slew.tsv,has no slew)
	awk 'NR == 3 { next } 1' $(XT_OUT)/windows.tsv > $(XT_BAD)/missing_window.tsv
	$(call expect_failure,$(XT_OUT)/coupled.spef,$(XT_OUT)/drivers.tsv --windows $(XT_BAD)/missing_window.tsv,has no line in)
	awk -F'\t' -v OFS='\t' '$$2 == "sync" && !done { $$3 = "NA"; done = 1 } 1' $(XT_OUT)/windows.tsv > $(XT_BAD)/bad_window.tsv
	$(call expect_failure,$(XT_OUT)/coupled.spef,$(XT_OUT)/drivers.tsv --windows $(XT_BAD)/bad_window.tsv,cannot parse)
	@echo "bad inputs: the screen stopped on all six"

# RECEIVER MARGINS
# Unity-gain points of the weakest receivers and the holding resistance of
# INVx1 at the slow corner, behind the threshold of the screen.
.PHONY: crosstalk-margin
crosstalk-margin:
	@mkdir -p $(BUILD)/crosstalk
	ngspice -b scripts/crosstalk_margin.sp > $(BUILD)/crosstalk/margin.log 2>&1 || { tail -20 $(BUILD)/crosstalk/margin.log; exit 1; }
	@grep -E '^(vil|vih|low|high)_' $(BUILD)/crosstalk/margin.log | tee $(BUILD)/crosstalk/margin.rpt
	@test $$(wc -l < $(BUILD)/crosstalk/margin.rpt) -eq 12 || { echo "crosstalk margin: measurements missing"; exit 1; }
