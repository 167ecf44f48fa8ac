# EQUIVALENCE OF THE LOW-POWER REVISION
# Each module whose only clock gates are on registers is synthesized with
# LOW_POWER at 1 and proved against the release's RTL of the same module,
# from the synchronous reset, with the reset free afterwards. eqcheck takes a
# library clock gate in front of flip-flops as their enable. It compares a
# macro's clock pin like any other pin, so the modules with macro clock gates
# are proved in tests/formal instead.
# Each entry is module:clock.
LP_EQUIVALENCE_MODULES := tfu_lane_sequencer:clk tfu_reciprocal:clk tfu_dispatch:clk tfu_registers:clk \
  tfu_config:cfg_clk tfu_walker:clk

# Each entry is patch:module; the proof must end NOT-EQUIVALENT (exit 1).
LP_EQUIVALENCE_FAULTS := sequencer_sum_gate_late:tfu_lane_sequencer \
  reciprocal_record_gate_finish:tfu_reciprocal dispatch_head_gate_empty:tfu_dispatch \
  registers_access_gate_reset:tfu_registers registers_status_gate_reset:tfu_registers \
  config_holding_gate_start:tfu_config walker_weight_gate_active:tfu_walker

LP_EQUIVALENCE := $(BUILD)/lp_equivalence
LP_EQUIVALENCE_RTL = rtl/tfu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))

# $(call lp_equivalence,folder,module,clock,source folder): exit status of eqcheck
define lp_equivalence
	libs=$$(tclsh flow/common/libraries.tcl slow); \
	rm -rf $(1); mkdir -p $(1)/in; \
	sources=$$(for file in $(LP_EQUIVALENCE_RTL); do echo $(4)/$$file; done); \
	$(PIN) $(SYNTH_TOOL) ref --top $(2) $$(for lib in $$libs; do echo --lib $$lib; done) \
	  -o $(1)/in/release.v $(LP_EQUIVALENCE_RTL) > $(1)/reference.log 2>&1 || exit 9; \
	$(PIN) $(SYNTH_TOOL) --top $(2) -G LOW_POWER=1 $$(for lib in $$libs; do echo --lib $$lib; done) \
	  --same-polarity --threads 1 --stages $(1)/in/stages -o $(1)/in/revision.v $$sources > $(1)/synth.log 2>&1 || exit 9; \
	{ echo "input_paths:"; \
	  echo "  - ['in/release.v', 'in/release.v.boxes']"; \
	  echo "  - ['in/revision.v', 'in/release.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(3)']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: dont_care"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: 1"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml; \
	(cd $(1) && $(PIN) eqcheck --config job.yaml > run.log 2>&1)
endef

.PHONY: lp-gate-equivalence lp-gate-equivalence-faults lane-lp-release-equivalence

lp-gate-equivalence:
	@failed=0; \
	for entry in $(LP_EQUIVALENCE_MODULES); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  work=$$(realpath -m $(LP_EQUIVALENCE))/$$1; \
	  if ($(call lp_equivalence,$$work,$$1,$$2,.)); then \
	    echo "$$1: $$(grep -o 'Verdict: [A-Z-]*' $$work/run.log)"; \
	  else \
	    echo "$$1: $$(grep -o 'Verdict: .*' $$work/run.log | cut -c1-160) ($$work)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

lp-gate-equivalence-faults:
	@failed=0; \
	for entry in $(LP_EQUIVALENCE_FAULTS); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  clock=$$(echo " $(LP_EQUIVALENCE_MODULES) " | sed "s/.* $$2:\([^ ]*\) .*/\1/"); \
	  work=$$(realpath -m $(LP_EQUIVALENCE))/faults/$$1; \
	  rm -rf $$work.src; mkdir -p $$work.src; cp -r rtl $$work.src/; \
	  patch -s -p1 -d $$work.src < tests/formal/faults/$$1.patch; \
	  ($(call lp_equivalence,$$work,$$2,$$clock,$$work.src)); status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "$$1 on $$2: NOT-EQUIVALENT as expected"; \
	  else \
	    echo "$$1 on $$2: exit $$status, not the expected 1 ($$work)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The revision's lane against the release's, with the macros as boxes. This
# ends NOT-EQUIVALENT at the gated macro clock pins (tools/README.rst), and is
# kept to repeat that finding.
lane-lp-release-equivalence:
	@work=$$(realpath -m $(LP_EQUIVALENCE))/lane; rm -rf $$work; mkdir -p $$work/in; \
	libs=$$(tclsh flow/common/libraries.tcl slow); \
	$(PIN) $(SYNTH_TOOL) ref --top tfu_lane $$(for lib in $$libs; do echo --lib $$lib; done) \
	  -o $$work/in/release.v $(LANE_RTL) > $$work/reference.log 2>&1; \
	$(PIN) $(SYNTH_TOOL) --top tfu_lane -D TFU_LOW_POWER $$(for lib in $$libs; do echo --lib $$lib; done) \
	  --same-polarity --threads 2 --stages $$work/in/stages -o $$work/in/revision.v $(LANE_RTL) > $$work/synth.log 2>&1; \
	{ echo "input_paths:"; \
	  echo "  - ['in/release.v', 'in/release.v.boxes']"; \
	  echo "  - ['in/revision.v', 'in/release.v.boxes']"; \
	  echo "verilog_design1_top: 'tfu_lane'"; \
	  echo "verilog_design2_top: 'tfu_lane'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: dont_care"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
	(cd $$work && $(PIN) eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	grep -E 'Verdict|points that differ' $$work/run.log | cut -c1-400; exit $$status
