# EQUIVALENCE
# Two proofs: the RTL against the synthesized netlist, guided by the inner
# stages of synthesis, and that netlist against the netlist of the layout
# stage. Scan is compared in function mode, with scan_en held low and the
# scan outputs taken off both sides of the second. The first proof starts
# from the synchronous reset. Registers without a reset may start anywhere,
# and an x of the RTL (a read past the end of an array) may be any value.
# The second proof leaves glitches to timing analysis, because port buffers
# and repair change the gates in front of the registers.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
LANE_EQUIVALENCE_SOURCE ?= 4_place

# $(call equivalence_job,folder,golden,candidate,extra keys)
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2)', 'in/$(2).boxes']"; \
	  echo "  - ['in/$(3)', 'in/$(2).boxes']"; \
	  echo "verilog_design1_top: 'tfu_lane'"; \
	  echo "verilog_design2_top: 'tfu_lane'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  for key in $(4); do echo "$$key" | tr '#' ' ' | tr '%' "'"; done; } > $(1)/job.yaml; \
	(cd $(1) && $(PIN) eqcheck --config job.yaml > run.log 2>&1) || { tail -20 $(1)/run.log; exit 1; }; \
	tail -1 $(1)/run.log
endef

.PHONY: lane-equivalence

lane-equivalence: $(LANE)/$(LANE_EQUIVALENCE_SOURCE).odb
	@set -e; work=$$(realpath -m $(LANE))/equivalence; rm -rf $$work; \
	mkdir -p $$work/rtl/in $$work/layout/in; \
	libs=$$(tclsh flow/common/libraries.tcl slow); \
	cp -r $(LANE)/synth/stages $$work/rtl/in/stages; cp $(LANE)/synth/synth.v $$work/rtl/in/synth.v; \
	$(PIN) $(SYNTH_TOOL) ref --top tfu_lane $$(for lib in $$libs; do echo --lib $$lib; done) \
	  $(addprefix -D,$(RTL_DEFINES)) -o $$work/rtl/in/reference.v $(LANE_RTL) > $(LANE)/logs/equivalence_reference.log 2>&1; \
	$(call equivalence_job,$$work/rtl,reference.v,synth.v,mode:#replace reset:#{rst_n:#0} reset_cycles:#4 golden_x:#dont_care unset_registers:#chosen_after_reset hints:#[%in/stages%]); \
	$(LANE_ENV) SOURCE=$(LANE_EQUIVALENCE_SOURCE) DROP_PORTS="scan_out*" NETLIST=$$work/layout/in/layout.v \
	  $(call layout,flow/common/netlist.tcl,$(LANE)/logs/equivalence_netlist.log); \
	$(PIN) $(SYNTH_TOOL) ref --top tfu_lane $$(for lib in $$libs; do echo --lib $$lib; done) --remove-port scan_out \
	  -o $$work/layout/in/synth.v $(LANE)/synth/synth.v > $(LANE)/logs/equivalence_synth.log 2>&1; \
	$(call equivalence_job,$$work/layout,synth.v,layout.v,registers:#paired golden_x:#free control_rule:#off)
