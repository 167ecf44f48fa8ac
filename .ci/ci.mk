# CONTINUOUS INTEGRATION
# Every step runs even after an earlier one failed, and the last line counts
# them. A step that needs a file which an earlier step failed to make fails
# at once, so a failed placement is not retried.
CI := $(BUILD)/ci
CI_STEPS := ci-function ci-lane-coverage ci-lane-place ci-lane-equivalence ci-lane-early ci-lane-floorplan ci-top-early \
  ci-eco1-function ci-eco2-function \
  ci-grade-function ci-grade-lane-place ci-grade-lane-equivalence ci-grade-lane-early ci-grade-lane-floorplan ci-grade-top-early \
  ci-lp-function ci-lp-formal ci-lp-gate-equivalence ci-lp-core-reset ci-lp-error-records ci-lp-lane-place ci-lp-lane-equivalence ci-lp-lane-early \
  ci-lp-lane-floorplan ci-lp-top-early ci-lp-eco1-function ci-lp-eco2-function ci-lp-spares

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION
ci-function:
	signoff run signoff/ordesa_tfu.toml --only lock,design,bench,mutants,coverage --out $(CI)/function

# The lane's coverage counts its own RTL, reached through the top's bench.
ci-lane-coverage:
	signoff run signoff/tfu_lane.toml --only lock,coverage --out $(CI)/coverage_lane

# The lane of the ECO 1 revision runs on its patched copy of the sources.
ci-eco1-function:
	$(MAKE) --no-print-directory eco1-source
	signoff run signoff/tfu_lane_eco1.toml --only lock,design,bench --out $(CI)/eco1_function

# LANE THROUGH GLOBAL PLACEMENT
ci-lane-place: lane-place

ci-lane-equivalence:
	test -f $(LANE)/4_place.odb
	$(MAKE) --no-print-directory lane-equivalence

# EARLY SIGN-OFF
ci-lane-early:
	test -f $(LANE)/4_place.odb
	signoff run signoff/tfu_lane.toml --early $(LANE)/4_place.def --out $(CI)/early_lane

ci-top-early:
	test -f $(LANE)/4_place.odb
	$(MAKE) --no-print-directory lane-abstract top-synth
	signoff run signoff/ordesa_tfu.toml --early $(BUILD)/ordesa_tfu/synth/synth.v --out $(CI)/early_top

# FLOORPLAN AND SCAN TARGETS
ci-lane-floorplan:
	test -f $(LANE)/4_place.odb
	LEVEL=tfu_lane DEF=$(LANE)/4_place.def openroad -no_init -exit scripts/check_floorplan.tcl

# ECO 2 FUNCTION
ci-eco2-function: eco2-source
	signoff run signoff/ordesa_tfu_eco2.toml --only lock,design,bench --out $(CI)/eco2_function

# SPEED GRADE AT 1.2 GHZ
# The same steps on the grade's configurations. Its lane's pins and outline
# are compared with the released lane's placement.
ci-grade-function:
	signoff run signoff/ordesa_tfu_1200.toml --only lock,design,bench,mutants,coverage --out $(CI)/grade_function

ci-grade-lane-place: grade-lane-place

ci-grade-lane-equivalence:
	test -f $(GRADE_LANE)/4_place.odb
	$(MAKE) --no-print-directory grade-lane-equivalence

ci-grade-lane-early:
	test -f $(GRADE_LANE)/4_place.odb
	signoff run signoff/tfu_lane_1200.toml --early $(GRADE_LANE)/4_place.def --out $(CI)/early_lane_1200

ci-grade-lane-floorplan:
	test -f $(GRADE_LANE)/4_place.odb
	test -f $(LANE)/4_place.odb
	LEVEL=tfu_lane DEF=$(GRADE_LANE)/4_place.def REFERENCE_DEF=$(LANE)/4_place.def openroad -no_init -exit scripts/check_floorplan.tcl

ci-grade-top-early:
	test -f $(GRADE_LANE)/4_place.odb
	$(MAKE) --no-print-directory grade-lane-abstract grade-top-synth
	signoff run signoff/ordesa_tfu_1200.toml --early $(GRADE_TOP)/synth/synth.v --out $(CI)/early_top_1200

# LOW-POWER REVISION
# The same steps on the revision's configurations, with its lane's pins and
# outline compared with the released lane's placement.
ci-lp-function:
	signoff run signoff/ordesa_tfu_lp.toml --only lock,design,bench,mutants,coverage --out $(CI)/lp_function

# Formal proofs of every clock gate of the revision against the release,
# and the bad inputs on which each property must fail.
ci-lp-formal:
	$(MAKE) --no-print-directory formal-lp
	$(MAKE) --no-print-directory -j 2 formal-lp-faults

# The register-gated modules against the release's RTL by equivalence, and
# patched copies on which it must fail.
ci-lp-gate-equivalence:
	$(MAKE) --no-print-directory lp-gate-equivalence
	$(MAKE) --no-print-directory lp-gate-equivalence-faults

# The directed core reset case on the revision's RTL, and on copies whose
# gate enables lack the reset, where it must fail.
ci-lp-core-reset:
	$(MAKE) --no-print-directory lp-core-reset-case
	$(MAKE) --no-print-directory lp-core-reset-case-broken

# The error records case on the revision's RTL, and on the copies whose
# record error flags are held at 0, where it must fail.
ci-lp-error-records:
	$(MAKE) --no-print-directory lp-error-records-case
	$(MAKE) --no-print-directory lp-error-records-case-mutants

ci-lp-lane-place: lp-lane-place

ci-lp-lane-equivalence:
	test -f $(LP_LANE)/4_place.odb
	$(MAKE) --no-print-directory lp-lane-equivalence

ci-lp-lane-early:
	test -f $(LP_LANE)/4_place.odb
	signoff run signoff/tfu_lane_lp.toml --early $(LP_LANE)/4_place.def --out $(CI)/early_lane_lp

ci-lp-lane-floorplan:
	test -f $(LP_LANE)/4_place.odb
	test -f $(LANE)/4_place.odb
	LEVEL=tfu_lane DEF=$(LP_LANE)/4_place.def REFERENCE_DEF=$(LANE)/4_place.def openroad -no_init -exit scripts/check_floorplan.tcl

ci-lp-top-early:
	test -f $(LP_LANE)/4_place.odb
	$(MAKE) --no-print-directory lp-lane-abstract lp-top-synth
	signoff run signoff/ordesa_tfu_lp.toml --early $(LP_TOP)/synth/synth.v --out $(CI)/early_top_lp

# METAL-ONLY ECO REVISIONS OF THE LOW-POWER REVISION
# Their design and bench on the patched copies with the revision's define.
ci-lp-eco1-function:
	$(MAKE) --no-print-directory lp-eco1-source
	signoff run signoff/tfu_lane_lp_eco1.toml --only lock,design,bench --out $(CI)/lp_eco1_function

ci-lp-eco2-function:
	$(MAKE) --no-print-directory lp-eco2-source
	signoff run signoff/ordesa_tfu_lp_eco2.toml --only lock,design,bench --out $(CI)/lp_eco2_function

# The revision's placed lane keeps its spares, and the spare check fails on
# a resized and a moved spare.
ci-lp-spares:
	test -f $(LP_LANE)/4_place.odb
	$(MAKE) --no-print-directory lp GOALS="$(LP_LANE)/reports/4_place_spares.rpt"
	$(MAKE) --no-print-directory lp-spare-check-fails
