BUILD := build
THREADS ?= 6
CPUS ?= 0-5
PIN := taskset -c $(CPUS)

# LAYOUT SETTINGS
# Hold repair at the clock tree stage, further arguments of the hold repairs
# on the routed stages, the hold slack that the lane's ECO stage keeps in
# hand, and a script sourced before global routing. The low-power revision
# changes all four.
CTS_HOLD_REPAIR ?= 1
HOLD_ARGS ?=
LANE_ECO_HOLD_MARGIN ?= 0
PRE_GLOBAL_ROUTE_TCL ?=

.DELETE_ON_ERROR:
.PHONY: FORCE help

help:
	@echo "lane:  make lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-ir lane-abstract lane-equivalence"
	@echo "top:   make top-synth top-floorplan top-place"

# STAGE CHECKSUMS
# A stage is redone when the content of its inputs changes, not their dates.
# $(call checksum,files,settings) rewrites the stamp only when the sums differ.
define checksum
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include flow/lane.mk
-include flow/top.mk
include flow/signoff.mk
include flow/eco.mk
include flow/grade.mk
include flow/lp.mk
include flow/lp_eco.mk
include flow/metal_eco.mk
include flow/power.mk
include flow/repair.mk
include flow/spares.mk
include flow/crosstalk.mk
include tests/formal.mk
include $(sort $(wildcard tools/*.mk))
-include .ci/ci.mk
