# FORMAL PROOFS OF THE LOW-POWER REVISION
# Each proof is a miter of one module with LOW_POWER at 0 and at 1. A proof
# passes only when the solver reports PASS; a failure, a time-out or an error
# stops the target. The whole lane is proved the same way by make
# formal-lp-lane, which takes about 15 minutes and is left out of formal-lp.
FORMAL := $(BUILD)/formal
FORMAL_PROOFS := lane_fifo weight_bank sequencer reciprocal request reorder dispatch registers config walker

# FAULTS
# Each entry is patch.proof.property. The patch in tests/formal/faults is
# applied to a copy of the sources, every other assertion is taken out, and
# the proof must then fail on the property named.
FORMAL_FAULTS := \
  ram_gate_late.weight_bank.gate_open \
  bank_read_address.weight_bank.horizontal_pins_equal \
  bank_read_address.weight_bank.vertical_pins_equal \
  bank_capture_early.weight_bank.outputs_equal \
  regfile_read_gate_on_write.lane_fifo.gate_open \
  fifo_east_read.lane_fifo.east_pins_equal \
  fifo_second_texel.lane_fifo.outputs_equal \
  fifo_valid_gate_reset.lane_fifo.west_pins_equal \
  fifo_valid_gate_reset.lane_fifo.register_equal \
  fifo_valid_gate_reset.lane_fifo.load_gate_open \
  sequencer_sum_gate_late.sequencer.outputs_equal \
  sequencer_sum_gate_late.sequencer.register_equal \
  sequencer_sum_gate_late.sequencer.load_gate_open \
  sequencer_column_weight.sequencer.weights_equal \
  reciprocal_record_gate_finish.reciprocal.outputs_equal \
  reciprocal_record_gate_finish.reciprocal.register_equal \
  reciprocal_record_gate_finish.reciprocal.load_gate_open \
  regfile_write_gate_late.request.gate_open \
  request_count_reset.request.outputs_equal \
  request_count_reset.request.low_pins_equal \
  request_count_reset.request.high_pins_equal \
  regfile_read_gate_on_write.reorder.gate_open \
  reorder_valid_gate_reset.reorder.pins_equal \
  reorder_valid_gate_reset.reorder.register_equal \
  reorder_valid_gate_reset.reorder.load_gate_open \
  reorder_tag_gate_quarter.reorder.register_equal \
  reorder_pending_gate_late.reorder.load_gate_open \
  reorder_output_gate_head.reorder.outputs_equal \
  dispatch_head_gate_empty.dispatch.outputs_equal \
  dispatch_second_gate_pop.dispatch.register_equal \
  dispatch_descriptor_gate_late.dispatch.load_gate_open \
  registers_access_gate_reset.registers.outputs_equal \
  registers_access_gate_reset.registers.register_equal \
  registers_status_gate_reset.registers.load_gate_open \
  config_holding_gate_start.config.outputs_equal \
  config_holding_gate_start.config.register_equal \
  config_holding_gate_start.config.load_gate_open \
  walker_weight_gate_active.walker.outputs_equal \
  walker_weight_gate_active.walker.register_equal \
  walker_weight_gate_active.walker.load_gate_open

# The whole lane's outputs_equal has no case here: with fifo_second_texel
# its proof reached the time-out undecided.
FORMAL_LANE_FAULTS := ram_gate_late.lane.gate_open fifo_east_read.lane.east_pins_equal

.PHONY: formal-lp formal-lp-faults formal-lp-lane-faults

formal-lp: $(addprefix formal-lp-,$(FORMAL_PROOFS))

formal-lp-%: tests/formal/%.sby
	@mkdir -p $(FORMAL)
	@$(PIN) sby -f -d $(FORMAL)/$* $< > $(FORMAL)/$*.log 2>&1 || { grep -E 'summary|DONE' $(FORMAL)/$*.log; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL)/$*.log
	@echo "$* passed in $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(FORMAL)/$*.log) s"

formal-lp-faults: $(addprefix formal-fault-,$(FORMAL_FAULTS))

formal-lp-lane-faults: $(addprefix formal-fault-,$(FORMAL_LANE_FAULTS))

formal-fault-%:
	@set -- $(subst ., ,$*); \
	work=$(FORMAL)/faults/$$1-$$2-$$3; \
	rm -rf $$work; mkdir -p $$work/tb; \
	cp -r rtl tests $$work/; cp -r tb/cells $$work/tb/; \
	patch -s -p1 -d $$work < tests/formal/faults/$$1.patch; \
	sed -i "/^setundef/a chformal -remove t:\$$check n:$$3 n:*.$$3 %u %d" $$work/tests/formal/$$2.sby; \
	(cd $$work && $(PIN) sby -f -d run tests/formal/$$2.sby > run.log 2>&1); \
	if grep -q 'DONE (FAIL' $$work/run.log && grep -q "failed assertion .*\.$$3 at" $$work/run.log; then \
	  echo "$$1 on $$2: $$3 failed as expected in $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$work/run.log) s"; \
	else \
	  echo "$$1 on $$2: $$3 did not fail ($$work/run.log)"; exit 1; \
	fi
