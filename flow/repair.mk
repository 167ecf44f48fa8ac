# REPAIR AND HOLD BUFFERS
# Audits of saved stages. The electrical repair at global route is replayed
# on the clock tree stage, net by net, once as the stage ran it and once
# with a hook file (by default the low-power revision's, which turns off the
# repair's noise cures). The hold buffers of the final database are counted
# by stage and cause. The stages are read from TOP_STAGE_DIR and
# LANE_STAGE_DIR and never written, so that a released build can be read
# without its flow.
comma := ,
TOP_STAGE_DIR ?= $(TOP)
LANE_STAGE_DIR ?= $(LANE)
REPAIR_HOOK ?= $(LOW_POWER_ROUTE_HOOK)

.PHONY: top-repair-buffers top-repair-replay lane-repair-buffers lane-repair-replay top-hold-buffers lane-hold-buffers

# $(call need_files,files)
need_files = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# Routing settings of each level's global route stage
TOP_REPAIR_ENV := SIGNAL_LAYERS=M2-M7 LAYER_ADJUSTMENT=0.25 CLOCK_WIRE_LAYER= COVER_LANES=1 \
  SETUP_MARGIN=10 HOLD_MARGIN=5 STAGE_NAME=5_1_grt
LANE_REPAIR_ENV := SIGNAL_LAYERS=M2-M6 LAYER_ADJUSTMENT= CLOCK_WIRE_LAYER=M5 COVER_LANES=0 \
  SETUP_MARGIN=5 HOLD_MARGIN=8 STAGE_NAME=6_groute

# $(call repair_audit,level env,stages,global route stage,out,hook,regions)
# The trial's database gets the stage figures of the flow, to compare with
# the saved stage's.
define repair_audit
	@$(call need_files,$(2)/5_cts.odb $(2)/$(3).odb)
	@mkdir -p $(4)
	STAGE_DB=$(2)/$(3).odb LIST_FILE=$(4)/list.tsv $(call layout,scripts/repair_list.tcl,$(4)/list.log)
	$(1) STAGE_DIR=$(2) LIST_FILE=$(4)/list.tsv OUT_DIR=$(4) REPAIR_HOOK=$(5) \
	  $(call layout,scripts/repair_buffers.tcl,$(4)/repair.log)
	$(1) BUILD_DIR=$(4) STAGE=$(3) STEP=global_route REGIONS_TCL=$(6) \
	  $(call layout,flow/common/stage_figures.tcl,$(4)/figures.log)
	python3 scripts/repair_summary.py $(4)/nets.tsv $(4)/trial.txt $(4)/summary.rpt
endef

top-repair-buffers:
	$(call repair_audit,$(TOP_ENV) $(TOP_REPAIR_ENV),$(TOP_STAGE_DIR),5_1_grt,$(TOP)/repair,$(REPAIR_HOOK),flow/top/regions.tcl)

top-repair-replay:
	$(call repair_audit,$(TOP_ENV) $(TOP_REPAIR_ENV),$(TOP_STAGE_DIR),5_1_grt,$(TOP)/repair_replay,,flow/top/regions.tcl)

lane-repair-buffers:
	$(call repair_audit,$(LANE_ENV) $(LANE_REPAIR_ENV),$(LANE_STAGE_DIR),6_groute,$(LANE)/repair,$(REPAIR_HOOK),flow/lane/regions.tcl)

lane-repair-replay:
	$(call repair_audit,$(LANE_ENV) $(LANE_REPAIR_ENV),$(LANE_STAGE_DIR),6_groute,$(LANE)/repair_replay,,flow/lane/regions.tcl)

# HOLD BUFFERS
# A buffer belongs to the first stage that holds it. Its need is judged on
# the final database's extracted wires at each margin given.
# $(call hold_audit,level env,stages,step:stage list,out,margins)
define hold_audit
	@$(call need_files,$(foreach item,$(3),$(2)/$(word 2,$(subst :, ,$(item))).odb))
	@mkdir -p $(4)
	$(foreach item,$(3),STAGE_DB=$(2)/$(word 2,$(subst :, ,$(item))).odb LIST_FILE=$(4)/$(word 1,$(subst :, ,$(item))).txt \
	  NAME_PATTERN='(^|/)hold[0-9]+$$' $(call layout,scripts/stage_instances.tcl,$(4)/$(word 1,$(subst :, ,$(item))).log) &&) true
	$(1) STAGE_DIR=$(2) FINAL_STAGE=$(word 2,$(subst :, ,$(lastword $(3)))) OUT_DIR=$(4) \
	  STAGE_LISTS="$(foreach item,$(3),$(word 1,$(subst :, ,$(item))) $(4)/$(word 1,$(subst :, ,$(item))).txt)" \
	  $(call layout,scripts/hold_buffers.tcl,$(4)/hold.log)
	python3 scripts/hold_summary.py $(4)/hold_buffers.tsv $(4)/summary.rpt $(5) \
	  $(foreach item,$(3),$(word 1,$(subst :, ,$(item))) $(4)/$(word 1,$(subst :, ,$(item))).txt)
endef

top-hold-buffers:
	$(call hold_audit,$(TOP_ENV),$(TOP_STAGE_DIR),clock_tree:5_cts global_route:5_1_grt eco:6_final,$(TOP)/hold,0$(comma)5)

lane-hold-buffers:
	$(call hold_audit,$(LANE_ENV),$(LANE_STAGE_DIR),clock_tree:5_cts global_route:6_groute eco:6_final,$(LANE)/hold,0$(comma)8)
