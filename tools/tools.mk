# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,log)
synthesize = $(PIN) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# LAYOUT
LAYOUT_TOOL := laypnr
LAYOUT_FLAGS := -no_init -no_splash -exit -threads $(THREADS)

# $(call layout,script,log)
layout = $(PIN) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# TREE BUILDER
# The tree builder spends skew on timing unless -max_skew bounds it.
CTS_ARGS := -max_skew 20

# ABSTRACT WITH EXACT EDGES
# Real shapes within 1 um of the block's edges, every layer closed inside.
EDGE_ABSTRACT_ARGS := -bloat_factor 0 -edge_detail 1.0

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@openroad -version

# LOW-POWER REVISION
# Sourced before global routing of the revision's levels.
LOW_POWER_ROUTE_HOOK := tools/hooks/quiet_repair.tcl

# Hold repair pads only the ends that miss its margin, by default it also
# pads ends that meet it narrowly, and aims 3 ps past the margin, which the
# routes and extraction after it can take away.
LOW_POWER_HOLD_ARGS := -hold_missed_only -hold_beyond 3

# COUPLED EXTRACTION
# The crosstalk screen reads couplings summed by pair of nets over every
# layer. The default lists them by wire segment and keeps less of the
# capacitance as coupling (35.9 against 46.8 pF of 84.6 pF at the
# release's top).
COUPLING_EXTRACT_ARGS := -pairs
