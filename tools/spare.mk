# SPARE SYNTHESIS
# The metal-only ECOs map their new logic onto the spare kinds alone.
SPARE_SYNTH_SCRIPT := tools/spare_synth.tcl

# $(call spare_synthesize,verilog,netlist,log,constraints)
spare_synthesize = SPARE_CELLS="$(SPARE_CELLS)" SPARE_TOP=spare_patches SPARE_RTL=$(1) SPARE_NETLIST=$(2) SPARE_SDC=$(4) \
  $(PIN) $(SYNTH_TOOL) $(SPARE_SYNTH_SCRIPT) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
