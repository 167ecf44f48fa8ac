# SPARE CELLS
# The revision's stages are each checked against the places file written at
# placement: every spare keeps its master, place and tied pins. Run through
# lp-, for example make lp-lane-spares.
SPARE_CHECK := scripts/check_spares.tcl flow/common/platform.tcl
SPARE_STAGES := 4_place 5_cts 6_route 6_final
TOP_SPARE_STAGES := 4_place 5_cts 5_2_route 6_final

.PHONY: lane-spares top-spares spare-check-fails scan-check-fails spare-access-fails

lane-spares: $(foreach stage,$(SPARE_STAGES),$(LANE)/reports/$(stage)_spares.rpt) $(LANE)/reports/6_final_spare_access.rpt \
  $(LANE)/reports/spare_table.txt $(LANE)/reports/spares.png
top-spares: $(foreach stage,$(TOP_SPARE_STAGES),$(TOP)/reports/$(stage)_spares.rpt) $(TOP)/reports/6_final_spare_access.rpt \
  $(TOP)/reports/spare_table.txt $(TOP)/reports/spares.png

# PIN ACCESS
# After the route every spare pin must keep a free M2 stub over it and a
# free M3 stub above that, as the route stage reserved them.
SPARE_ACCESS := scripts/spare_access.py
SPARE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

$(LANE)/reports/6_final_spare_access.rpt: $(LANE)/6_final.def $(SPARE_ACCESS)
	$(PIN) python3 $(SPARE_ACCESS) $< --lef $(SPARE_LEF) --report $@

$(TOP)/reports/6_final_spare_access.rpt: $(TOP)/6_final.def $(SPARE_ACCESS)
	$(PIN) python3 $(SPARE_ACCESS) $< --lef $(SPARE_LEF) --report $@

# $(call spare_check,def,places,report,extra environment)
define spare_check
	$(4) SPARES=$(2) DB=$(1) $(PIN) openroad -no_init -exit $(firstword $(SPARE_CHECK)) > $(3).log 2>&1; \
	  status=$$?; grep -E '^(spare|FAIL)' $(3).log > $(3); cat $(3); exit $$status
endef

$(LANE)/reports/%_spares.rpt: $(LANE)/%.def $(LANE)/spares.csv $(SPARE_CHECK)
	$(call spare_check,$<,$(LANE)/spares.csv,$@)

$(TOP)/reports/%_spares.rpt: $(TOP)/%.def $(TOP)/spares.csv $(SPARE_CHECK)
	$(call spare_check,$<,$(TOP)/spares.csv,$@,BLOCK_LEFS=$(LANE_LEF))

$(LANE)/spares.csv: $(LANE)/4_place.odb
$(TOP)/spares.csv: $(TOP)/4_place.odb

# The check must fail on a copy of the placed lane with one spare resized
# and another moved by a site.
SPARE_FAULT := $(BUILD)/spare_fault

spare-check-fails: $(LANE)/4_place.def $(LANE)/spares.csv
	@mkdir -p $(SPARE_FAULT)
	sed -e '/^ *- spare_c03_nand2_0 /s/NAND2xp5_ASAP7_75t_R/NAND2x1_ASAP7_75t_R/' $< > $(SPARE_FAULT)/resized.def
	awk '/^ *- spare_c05_inv_0 / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 54 " ") } { print }' \
	  $(SPARE_FAULT)/resized.def > $(SPARE_FAULT)/faulty.def
	@if grep -q 'spare_c03_nand2_0 NAND2x1' $(SPARE_FAULT)/faulty.def && ! cmp -s $(SPARE_FAULT)/resized.def $(SPARE_FAULT)/faulty.def; then :; \
	  else echo "the faulty copy was not made"; exit 1; fi
	@if SPARES=$(LANE)/spares.csv DB=$(SPARE_FAULT)/faulty.def $(PIN) openroad -no_init -exit $(firstword $(SPARE_CHECK)) > $(SPARE_FAULT)/check.log 2>&1; then \
	  echo "the spare check passed a resized and a moved spare"; exit 1; \
	else grep -E '^FAIL' $(SPARE_FAULT)/check.log; echo "the spare check fails on a resized and a moved spare, as it must"; fi

# The floorplan and scan check must still fail on a flip-flop left off its
# chain: the same spare flip-flop under a name outside the spare pattern.
scan-check-fails: $(LANE)/6_final.def
	@mkdir -p $(SPARE_FAULT)
	sed 's/spare_c00_flop/extra_c00_flop/g' $< > $(SPARE_FAULT)/loose_flop.def
	@grep -q 'extra_c00_flop SDFH' $(SPARE_FAULT)/loose_flop.def || { echo "the faulty copy was not made"; exit 1; }
	@if LEVEL=tfu_lane DEF=$(SPARE_FAULT)/loose_flop.def $(PIN) openroad -no_init -exit scripts/check_floorplan.tcl > $(SPARE_FAULT)/loose_flop.log 2>&1; then \
	  echo "the scan check passed a flip-flop off every chain"; exit 1; \
	elif grep -q '^FAIL  full_scan: .*first extra_c00_flop' $(SPARE_FAULT)/loose_flop.log; then \
	  grep '^FAIL' $(SPARE_FAULT)/loose_flop.log; echo "the scan check fails on a flip-flop off its chain, as it must"; \
	else echo "the scan check failed for another reason"; grep '^FAIL' $(SPARE_FAULT)/loose_flop.log; exit 1; fi

# The access screen must fail on a copy of the final lane with M2 wires over
# one cluster.
spare-access-fails: $(LANE)/6_final.def scripts/block_spares.py
	@mkdir -p $(SPARE_FAULT)
	python3 scripts/block_spares.py $< c05 $(SPARE_FAULT)/blocked.def
	@if python3 $(SPARE_ACCESS) $(SPARE_FAULT)/blocked.def --lef $(SPARE_LEF) --report $(SPARE_FAULT)/blocked.rpt; then \
	  echo "the access screen passed a cluster under M2 wires"; exit 1; \
	elif grep -q '^blocked spare_c05_' $(SPARE_FAULT)/blocked.rpt; then \
	  echo "the access screen fails on a cluster under M2 wires, as it must"; \
	else echo "the access screen failed for another reason"; exit 1; fi

# SPARE MAPS
$(LANE)/reports/spares.png: $(LANE)/6_final.def $(LANE)/spares.csv scripts/spare_map.py
	python3 scripts/spare_map.py $< $(LANE)/spares.csv $@ 5

$(TOP)/reports/spares.png: $(TOP)/6_final.def $(TOP)/spares.csv scripts/spare_map.py
	python3 scripts/spare_map.py $< $(TOP)/spares.csv $@ 2.5

# SPARE TABLES
# Count and area by kind, and the farthest standard cell from a spare of
# each kind.
SPARE_TABLE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(LANE)/reports/spare_table.txt: $(LANE)/6_final.def $(LANE)/spares.csv scripts/spare_table.py
	python3 scripts/spare_table.py $(LANE)/spares.csv $< --lef $(SPARE_TABLE_LEFS) --level tfu_lane$(GRADE_SUFFIX) > $@ || { rm -f $@; exit 1; }
	@cat $@

$(TOP)/reports/spare_table.txt: $(TOP)/6_final.def $(TOP)/spares.csv scripts/spare_table.py
	python3 scripts/spare_table.py $(TOP)/spares.csv $< --lef $(SPARE_TABLE_LEFS) --level ordesa_tfu$(GRADE_SUFFIX) > $@ || { rm -f $@; exit 1; }
	@cat $@
