# FORMAL PROOFS OF THE LOW-POWER REVISION
# Each proof is a miter of one module with LOW_POWER at 0 and at 1. A proof
# passes only when the solver reports PASS; a failure, a time-out or an error
# stops the target.
FORMAL := $(BUILD)/formal
FORMAL_PROOFS := weight_bank lane_fifo request reorder

# FAULTS
# Each entry is patch:proof:property. The patch in tests/formal/faults is
# applied to a copy of the sources, and the proof must then fail on that
# property.
FORMAL_FAULTS := \
  ram_gate_late:weight_bank:gate_open \
  bank_read_address:weight_bank:horizontal_pins_equal \
  bank_capture_early:weight_bank:outputs_equal \
  regfile_read_gate_on_write:lane_fifo:gate_open \
  fifo_east_read:lane_fifo:east_pins_equal \
  fifo_second_texel:lane_fifo:outputs_equal \
  regfile_write_gate_late:request:gate_open \
  request_count_reset:request:outputs_equal \
  regfile_read_gate_on_write:reorder:gate_open \
  reorder_slot_valid_reset:reorder:pins_equal \
  reorder_output_gate_late:reorder:outputs_equal

.PHONY: formal-lp formal-lp-faults

formal-lp: $(addprefix formal-lp-,$(FORMAL_PROOFS))

formal-lp-%: tests/formal/%.sby
	@mkdir -p $(FORMAL)
	@$(PIN) sby -f -d $(FORMAL)/$* $< > $(FORMAL)/$*.log 2>&1 || { grep -E 'summary|DONE' $(FORMAL)/$*.log; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL)/$*.log
	@echo "$* passed in $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(FORMAL)/$*.log) s"

formal-lp-faults:
	@failed=0; \
	for entry in $(FORMAL_FAULTS); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  work=$(FORMAL)/faults/$$1-$$2; \
	  rm -rf $$work; mkdir -p $$work/tb; \
	  cp -r rtl tests $$work/; cp -r tb/cells $$work/tb/; \
	  patch -s -p1 -d $$work < tests/formal/faults/$$1.patch; \
	  (cd $$work && $(PIN) sby -f -d run tests/formal/$$2.sby > run.log 2>&1); \
	  if grep -q 'DONE (FAIL' $$work/run.log && grep -q "failed assertion .*\.$$3 at" $$work/run.log; then \
	    echo "$$1 on $$2: $$3 failed as expected"; \
	  else \
	    echo "$$1 on $$2: $$3 did not fail ($$work/run.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
