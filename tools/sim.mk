# RTL SIMULATION
# Verilator builds the testbench once, then runs it for each run name below.
# Poppy runs the same files in four states.

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4

# Verilog defines of the build, TFU_LOW_POWER for the low-power revision.
# A folder built with defines keeps them in a stamp, so that a change of
# defines rebuilds its testbench. Without defines a folder has no stamp and
# the release's commands are unchanged.
SIM_DEFINES ?=
SIM_DEFINE_ARGS = $(addprefix +define+,$(SIM_DEFINES))
SIM_DEFINE_STAMP = $(if $(SIM_DEFINES)$(wildcard $(SIM_BUILD)/defines),$(SIM_BUILD)/defines)

.PHONY: FORCE

$(SIM_BUILD)/defines: FORCE
	@mkdir -p $(@D)
	@echo "$(SIM_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SIM_RTL = rtl/tfu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard macros/*.sv)) \
  $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/ordesa_tfu.sv
SIM_BENCH = model/tfu_model_pkg.sv tb/tfu_stimulus.sv tb/tfu_cache.sv tb/tfu_host.sv tb/tfu_stream_check.sv tb/tfu_tb.sv
SIM_CELLS = tb/cells/ICGx1_ASAP7_75t_R.sv
SIM_FILES = $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)

SIM_RUNS = workload latency throughput_10 throughput_40 unaligned random_1 random_2 weights corner \
  reset_core reset_cfg reset_both
SIM_PERIOD = +period_ns=0.943

sim_args_workload = +test=workload
sim_args_latency = +test=latency
sim_args_throughput_10 = +test=throughput +latency=10
sim_args_throughput_40 = +test=throughput +latency=40
sim_args_unaligned = +test=unaligned
sim_args_random_1 = +test=random +seed=1
sim_args_random_2 = +test=random +seed=2
sim_args_weights = +test=weights
sim_args_corner = +test=corner
sim_args_reset_core = +test=reset_core
sim_args_reset_cfg = +test=reset_cfg
sim_args_reset_both = +test=reset_both

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tfu_tb -j $(SIM_THREADS) --Mdir $(SIM_BUILD)/obj

POPPY_FLAGS = --top tfu_tb --timescale 1ns/1ps --threads 1
POPPY_RANDOM_START = --two-state=random:7 --two-state-module ordesa_tfu

$(SIM_BUILD)/obj/Vtfu_tb: $(SIM_FILES) $(SIM_DEFINE_STAMP)
	@mkdir -p $(SIM_BUILD)
	verilator $(VERILATOR_FLAGS) $(SIM_DEFINE_ARGS) $(SIM_FILES) > $(SIM_BUILD)/verilate.log 2>&1 || { tail -40 $(SIM_BUILD)/verilate.log; exit 1; }

$(SIM_BUILD)/files.f: $(SIM_FILES) $(SIM_DEFINE_STAMP)
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(SIM_DEFINE_ARGS) $(SIM_FILES) > $@

.PHONY: sim-build sim sim-poppy $(addprefix sim-,$(SIM_RUNS)) $(addprefix poppy-,$(SIM_RUNS))

sim-build: $(SIM_BUILD)/obj/Vtfu_tb

# One log a run, and a summary line for each
sim: $(addprefix sim-,$(SIM_RUNS))
	@grep -H -E '^(BENCH|FIGURE)' $(addprefix $(SIM_BUILD)/,$(addsuffix .log,$(SIM_RUNS)))

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)/obj/Vtfu_tb
	@$(SIM_BUILD)/obj/Vtfu_tb $(sim_args_$*) $(SIM_PERIOD) > $(SIM_BUILD)/$*.log 2>&1; \
	  grep -E '^BENCH' $(SIM_BUILD)/$*.log | tail -1 | sed 's/^/$*: /'

sim-poppy: $(addprefix poppy-,$(SIM_RUNS))
	@grep -H -E '^(BENCH|FIGURE)' $(addprefix $(SIM_BUILD)/poppy_,$(addsuffix .log,$(SIM_RUNS)))

$(addprefix poppy-,$(SIM_RUNS)): poppy-%: $(SIM_BUILD)/files.f
	@poppy sim -f $(SIM_BUILD)/files.f $(POPPY_FLAGS) \
	  $(if $(filter reset_both,$*),$(POPPY_RANDOM_START)) --seed 1 $(sim_args_$*) $(SIM_PERIOD) \
	  > $(SIM_BUILD)/poppy_$*.log 2>&1; \
	  grep -E '^BENCH' $(SIM_BUILD)/poppy_$*.log | tail -1 | sed 's/^/poppy $*: /'

# FOUR-STATE RESET CHECK
# Poppy runs the top from an unknown state, without a two-state start.
# XSTATE_RTL can name a changed copy of the RTL.
XSTATE_RTL ?= $(SIM_RTL)

.PHONY: reset-xstate

reset-xstate:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(SIM_DEFINE_ARGS) $(XSTATE_RTL) $(SIM_CELLS) scripts/reset_xstate_tb.sv > $(SIM_BUILD)/xstate.f
	@poppy sim -f $(SIM_BUILD)/xstate.f --top reset_xstate_tb --timescale 1ns/1ps --threads 1 --seed 1 \
	  > $(SIM_BUILD)/xstate.log 2>&1; status=$$?; \
	  grep -E '^(xstate|XSTATE)' $(SIM_BUILD)/xstate.log | tail -6; \
	  [ $$status -eq 0 ] && grep -q '^XSTATE PASS' $(SIM_BUILD)/xstate.log

# SCAN SHIFT
# The netlist of a placed stage, with cells modelled from the typical Liberty
# and the clock gate's own model, shifts a flush and a random pattern through
# every chain in Verilator. The top's netlist is linked with the lane's, so its
# lane chains run through the lanes. Netlists are written afresh from the
# stage's database, which the flow must have built. SCAN_LANE_NETLIST and
# SCAN_TOP_NETLIST can name a changed copy instead.
SCAN_BUILD ?= build/scan
SCAN_LANE_DIR ?= $(LANE)
SCAN_LANE_STAGE ?= $(LANE_VIEW_SOURCE)
SCAN_TOP_DIR ?= $(TOP)
SCAN_TOP_STAGE ?= 4_place
SCAN_LANE_NETLIST ?= $(SCAN_BUILD)/tfu_lane.v
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/ordesa_tfu.v
SCAN_LANE_WRITE = $(if $(filter file,$(origin SCAN_LANE_NETLIST)),scan-lane-netlist)
SCAN_TOP_WRITE = $(if $(filter file,$(origin SCAN_TOP_NETLIST)),scan-top-netlist)
SCAN_MACROS = macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
SCAN_VERILATOR = $(PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -j $(SIM_THREADS)

.PHONY: scan-shift-lane scan-shift-top scan-lane-netlist scan-top-netlist

$(SCAN_BUILD)/cells.v: flow/common/platform.tcl
	@mkdir -p $(@D)
	libs=$$(tclsh flow/common/libraries.tcl typical | tr ' ' '\n' | grep asap7sc7p5t); \
	  yosys -q -p "$$(for lib in $$libs; do printf 'read_liberty -ignore_miss_func -ignore_miss_dir %s; ' $$lib; done) \
	  write_verilog -noattr $@" > $(SCAN_BUILD)/cells.log 2>&1 || { tail -20 $(SCAN_BUILD)/cells.log; exit 1; }

scan-lane-netlist:
	@mkdir -p $(SCAN_BUILD)
	@test -f $(SCAN_LANE_DIR)/$(SCAN_LANE_STAGE).odb || { echo "no $(SCAN_LANE_DIR)/$(SCAN_LANE_STAGE).odb"; exit 1; }
	$(LANE_ENV) BUILD_DIR=$(SCAN_LANE_DIR) SOURCE=$(SCAN_LANE_STAGE) DROP_PORTS= NETLIST=$(SCAN_BUILD)/tfu_lane.v \
	  $(call layout,flow/common/netlist.tcl,$(SCAN_BUILD)/tfu_lane_netlist.log)

scan-top-netlist:
	@mkdir -p $(SCAN_BUILD)
	@test -f $(SCAN_TOP_DIR)/$(SCAN_TOP_STAGE).odb || { echo "no $(SCAN_TOP_DIR)/$(SCAN_TOP_STAGE).odb"; exit 1; }
	$(TOP_ENV) BUILD_DIR=$(SCAN_TOP_DIR) SOURCE=$(SCAN_TOP_STAGE) DROP_PORTS= NETLIST=$(SCAN_BUILD)/ordesa_tfu.v \
	  $(call layout,flow/common/netlist.tcl,$(SCAN_BUILD)/ordesa_tfu_netlist.log)

# $(call scan_shift,name,top,chains,netlists)
define scan_shift
	@mkdir -p $(SCAN_BUILD)/$(1)
	python3 scripts/scan_chains.py $(4) --top $(2) --chains $(3) --bench $(SCAN_BUILD)/$(1)
	$(SCAN_VERILATOR) --Mdir $(SCAN_BUILD)/$(1)/obj -I$(SCAN_BUILD)/$(1) $(SCAN_BUILD)/cells.v $(SIM_CELLS) \
	  $(SCAN_MACROS) $(4) $(SCAN_BUILD)/$(1)/scan_design.sv scripts/scan_shift_tb.sv \
	  > $(SCAN_BUILD)/$(1)/verilate.log 2>&1 || { tail -20 $(SCAN_BUILD)/$(1)/verilate.log; exit 1; }
	$(SCAN_BUILD)/$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 > $(SCAN_BUILD)/$(1)/scan.log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN)' $(SCAN_BUILD)/$(1)/scan.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_BUILD)/$(1)/scan.log
endef

scan-shift-lane: $(SCAN_BUILD)/cells.v $(SCAN_LANE_WRITE)
	$(call scan_shift,lane,tfu_lane,0-3,$(SCAN_LANE_NETLIST))

scan-shift-top: $(SCAN_BUILD)/cells.v $(SCAN_LANE_WRITE) $(SCAN_TOP_WRITE)
	$(call scan_shift,top,ordesa_tfu,0-21,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST))

# CORE RESET CASE
# A reset of rst_n alone while a later result waits in the reorder buffer and
# the registers hold written values (tests/cases/core_reset_case.sv). It runs
# on the RTL with the build's defines in both simulators, and on the final
# netlists of a lane and a top in Verilator. CORE_RESET_RTL can name a changed
# copy of the RTL.
CORE_RESET_BUILD ?= $(SIM_BUILD)/core_reset
CORE_RESET_RTL ?= $(SIM_RTL)
CORE_RESET_BENCH = model/tfu_model_pkg.sv tb/tfu_stimulus.sv tb/tfu_cache.sv tb/tfu_host.sv tb/tfu_stream_check.sv \
  tests/cases/core_reset_case.sv
CORE_RESET_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module core_reset_case -j $(SIM_THREADS)

# A failure in a bench module must not stop the run before its summary line.
CORE_RESET_ARGS = +verilator+error+limit+1000

# $(call core_reset_run,log,command)
define core_reset_run
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(core_reset|CORE RESET|BENCH FAIL)' $(1) | tail -12; \
	  [ $$status -eq 0 ] && grep -q '^CORE RESET PASS' $(1)
endef

.PHONY: core-reset-case core-reset-case-poppy core-reset-case-gates core-reset-case-broken

$(CORE_RESET_BUILD)/rtl/obj/Vcore_reset_case: $(CORE_RESET_RTL) $(SIM_CELLS) $(CORE_RESET_BENCH) $(SIM_DEFINE_STAMP)
	@mkdir -p $(CORE_RESET_BUILD)/rtl
	$(CORE_RESET_VERILATOR) --Mdir $(@D) $(SIM_DEFINE_ARGS) $(CORE_RESET_RTL) $(SIM_CELLS) $(CORE_RESET_BENCH) \
	  > $(CORE_RESET_BUILD)/rtl/verilate.log 2>&1 || { tail -40 $(CORE_RESET_BUILD)/rtl/verilate.log; exit 1; }

core-reset-case: $(CORE_RESET_BUILD)/rtl/obj/Vcore_reset_case
	$(call core_reset_run,$(CORE_RESET_BUILD)/rtl/case.log,$< $(CORE_RESET_ARGS) $(SIM_PERIOD))

core-reset-case-poppy:
	@mkdir -p $(CORE_RESET_BUILD)
	@printf '%s\n' $(SIM_DEFINE_ARGS) $(CORE_RESET_RTL) $(SIM_CELLS) $(CORE_RESET_BENCH) > $(CORE_RESET_BUILD)/poppy.f
	$(call core_reset_run,$(CORE_RESET_BUILD)/poppy.log,poppy sim -f $(CORE_RESET_BUILD)/poppy.f --top core_reset_case \
	  --timescale 1ns/1ps --threads 1 --seed 1 $(SIM_PERIOD))

# BROKEN COPIES
# Each patch takes a reset away from a register that the case must see. The
# case runs on each patched copy of the RTL and must report a failure there.
# The revision's patches drop the reset term from a clock gate's enable, so
# they are run with its define and the release's without.
CORE_RESET_PATCH_SET = $(if $(filter TFU_LOW_POWER,$(SIM_DEFINES)),lp,release)
CORE_RESET_PATCHES ?= $(sort $(wildcard tests/cases/broken_$(CORE_RESET_PATCH_SET)_*.patch))

core-reset-case-broken:
	@missed=0; \
	for patch in $(CORE_RESET_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(CORE_RESET_BUILD)/$$name; \
	  rm -rf $$copy/src && mkdir -p $$copy/src && cp -r rtl macros $$copy/src/ || exit 1; \
	  patch -s -p1 -d $$copy/src < $$patch || exit 1; \
	  echo "$$name:"; \
	  if $(MAKE) --no-print-directory core-reset-case CORE_RESET_BUILD=$$copy \
	    CORE_RESET_RTL="$(addprefix $$copy/src/,$(SIM_RTL))" > $$copy/make.log 2>&1; then \
	    echo "$$name: MISSED, the case passed on the broken copy"; missed=$$((missed + 1)); \
	  elif grep -q '^CORE RESET FAIL' $$copy/rtl/case.log; then \
	    grep -m 3 -E '^(CORE RESET FAIL|BENCH FAIL)' $$copy/rtl/case.log; \
	    echo "$$name: failed as expected"; \
	  else \
	    tail -5 $$copy/make.log; echo "$$name: MISSED, the case did not run"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0

# NETLISTS
# The lane's and the top's netlists are written from the databases of one
# stage, the top's linked with the lane's as for the scan shift. The stamps
# follow the databases by checksum, so CORE_RESET_LANE_DIR and
# CORE_RESET_TOP_DIR can point at another revision's layouts.
CORE_RESET_GATES ?= $(CORE_RESET_BUILD)/gates
CORE_RESET_LANE_DIR ?= $(LANE)
CORE_RESET_TOP_DIR ?= $(TOP)
CORE_RESET_STAGE ?= 6_final
CORE_RESET_LANE_LEF ?= $(CORE_RESET_TOP_DIR)/lane/tfu_lane.lef
CORE_RESET_LANE_LIB ?= $(CORE_RESET_LANE_DIR)/views/tfu_lane_slow.lib
CORE_RESET_NETLISTS = $(CORE_RESET_GATES)/ordesa_tfu.v $(CORE_RESET_GATES)/tfu_lane.v

$(CORE_RESET_GATES)/stamps/lane: FORCE
	$(call checksum,$(CORE_RESET_LANE_DIR)/$(CORE_RESET_STAGE).odb,$(CORE_RESET_LANE_DIR) $(CORE_RESET_STAGE))

CORE_RESET_TOP_INPUTS = $(CORE_RESET_TOP_DIR)/$(CORE_RESET_STAGE).odb $(CORE_RESET_LANE_LEF) $(CORE_RESET_LANE_LIB)

$(CORE_RESET_GATES)/stamps/top: FORCE
	$(call checksum,$(CORE_RESET_TOP_INPUTS),$(CORE_RESET_TOP_DIR) $(CORE_RESET_STAGE))

$(CORE_RESET_GATES)/tfu_lane.v: $(CORE_RESET_GATES)/stamps/lane flow/common/netlist.tcl
	DESIGN=tfu_lane BUILD_DIR=$(CORE_RESET_LANE_DIR) SOURCE=$(CORE_RESET_STAGE) DROP_PORTS= NETLIST=$@ \
	  $(call layout,flow/common/netlist.tcl,$(CORE_RESET_GATES)/tfu_lane_netlist.log)

$(CORE_RESET_GATES)/ordesa_tfu.v: $(CORE_RESET_GATES)/stamps/top flow/common/netlist.tcl
	DESIGN=ordesa_tfu BUILD_DIR=$(CORE_RESET_TOP_DIR) SOURCE=$(CORE_RESET_STAGE) DROP_PORTS= NETLIST=$@ \
	  BLOCK_LEFS=$(CORE_RESET_LANE_LEF) BLOCK_LIBS_SLOW=$(CORE_RESET_LANE_LIB) \
	  $(call layout,flow/common/netlist.tcl,$(CORE_RESET_GATES)/ordesa_tfu_netlist.log)

# Fill, decap and tap cells have no pins and no model
$(CORE_RESET_GATES)/pinless_cells.sv: $(CORE_RESET_NETLISTS)
	awk '$$3 == "();" { print $$1 }' $^ | sort -u | awk '{ printf "module %s;\nendmodule\n\n", $$1 }' > $@

# The bench takes its widths from the package
CORE_RESET_GATE_FILES = $(SCAN_BUILD)/cells.v $(CORE_RESET_GATES)/pinless_cells.sv $(SIM_CELLS) $(SCAN_MACROS) \
  $(CORE_RESET_NETLISTS) rtl/tfu_pkg.sv $(CORE_RESET_BENCH)

# The netlists' C++ is compiled without optimization, which takes a fraction
# of the time for a run of a few microseconds.
CORE_RESET_GATE_OPT = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(CORE_RESET_GATES)/obj/Vcore_reset_case: $(CORE_RESET_GATE_FILES)
	$(PIN) $(CORE_RESET_VERILATOR) $(CORE_RESET_GATE_OPT) --Mdir $(@D) $(CORE_RESET_GATE_FILES) \
	  > $(CORE_RESET_GATES)/verilate.log 2>&1 || { tail -40 $(CORE_RESET_GATES)/verilate.log; exit 1; }

# From a random start, as the sign-off runs netlists
core-reset-case-gates: $(CORE_RESET_GATES)/obj/Vcore_reset_case
	$(call core_reset_run,$(CORE_RESET_GATES)/case.log,$< +verilator+rand+reset+2 +verilator+seed+1 \
	  $(CORE_RESET_ARGS) $(SIM_PERIOD))

# ERROR RECORDS CASE
# One error result from each reciprocal record of each lane, each alone
# against a cleared STATUS.ERROR (tests/cases/error_records_case.sv). It runs
# on the RTL with the build's defines in both simulators. ERROR_RECORDS_RTL
# can name a changed copy of the RTL.
ERROR_RECORDS_BUILD ?= $(SIM_BUILD)/error_records
ERROR_RECORDS_RTL ?= $(SIM_RTL)
ERROR_RECORDS_BENCH = model/tfu_model_pkg.sv tb/tfu_stimulus.sv tb/tfu_cache.sv tb/tfu_host.sv tb/tfu_stream_check.sv \
  tests/cases/error_records_case.sv
ERROR_RECORDS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module error_records_case -j $(SIM_THREADS)

# $(call error_records_run,log,command)
define error_records_run
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(error_records|ERROR RECORDS|BENCH FAIL)' $(1) | tail -12; \
	  [ $$status -eq 0 ] && grep -q '^ERROR RECORDS PASS' $(1)
endef

.PHONY: error-records-case error-records-case-poppy error-records-case-mutants

$(ERROR_RECORDS_BUILD)/rtl/obj/Verror_records_case: $(ERROR_RECORDS_RTL) $(SIM_CELLS) $(ERROR_RECORDS_BENCH) \
  $(SIM_DEFINE_STAMP)
	@mkdir -p $(ERROR_RECORDS_BUILD)/rtl
	$(ERROR_RECORDS_VERILATOR) --Mdir $(@D) $(SIM_DEFINE_ARGS) $(ERROR_RECORDS_RTL) $(SIM_CELLS) \
	  $(ERROR_RECORDS_BENCH) > $(ERROR_RECORDS_BUILD)/rtl/verilate.log 2>&1 \
	  || { tail -40 $(ERROR_RECORDS_BUILD)/rtl/verilate.log; exit 1; }

error-records-case: $(ERROR_RECORDS_BUILD)/rtl/obj/Verror_records_case
	$(call error_records_run,$(ERROR_RECORDS_BUILD)/rtl/case.log,$< $(CORE_RESET_ARGS) $(SIM_PERIOD))

error-records-case-poppy:
	@mkdir -p $(ERROR_RECORDS_BUILD)
	@printf '%s\n' $(SIM_DEFINE_ARGS) $(ERROR_RECORDS_RTL) $(SIM_CELLS) $(ERROR_RECORDS_BENCH) \
	  > $(ERROR_RECORDS_BUILD)/poppy.f
	$(call error_records_run,$(ERROR_RECORDS_BUILD)/poppy.log,poppy sim -f $(ERROR_RECORDS_BUILD)/poppy.f \
	  --top error_records_case --timescale 1ns/1ps --threads 1 --seed 1 $(SIM_PERIOD))

# MUTANTS OF THE RECIPROCAL RECORDS
# Each patch holds one record's error flag of the low-power revision at 0,
# record 2 being the sign-off's survivor. The case must fail on every
# patched copy, so the target needs the revision's define.
ERROR_RECORDS_PATCHES ?= $(sort $(wildcard tests/cases/mutant_lp_record*_error.patch))

error-records-case-mutants:
	@case " $(SIM_DEFINES) " in *" TFU_LOW_POWER "*) ;; \
	  *) echo "the record mutants patch the low-power revision: run with SIM_DEFINES=TFU_LOW_POWER"; exit 1;; esac
	@test -n "$(ERROR_RECORDS_PATCHES)" || { echo "no record mutant patches"; exit 1; }
	@missed=0; \
	for patch in $(ERROR_RECORDS_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(ERROR_RECORDS_BUILD)/$$name; \
	  rm -rf $$copy/src && mkdir -p $$copy/src && cp -r rtl macros $$copy/src/ || exit 1; \
	  patch -s -p1 -d $$copy/src < $$patch || exit 1; \
	  echo "$$name:"; \
	  if $(MAKE) --no-print-directory error-records-case ERROR_RECORDS_BUILD=$$copy \
	    ERROR_RECORDS_RTL="$(addprefix $$copy/src/,$(SIM_RTL))" > $$copy/make.log 2>&1; then \
	    echo "$$name: MISSED, the case passed on the mutant"; missed=$$((missed + 1)); \
	  elif grep -q '^ERROR RECORDS FAIL' $$copy/rtl/case.log; then \
	    grep -m 2 '^ERROR RECORDS FAIL' $$copy/rtl/case.log; \
	    echo "$$name: failed as expected"; \
	  else \
	    tail -5 $$copy/make.log; echo "$$name: MISSED, the case did not run"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0

# ECO 1 REVISION
# The patched copy's bench follows the corner run with the rounding classes
# in one run, which only it has.
ECO1_SIM_RUNS = $(patsubst corner,corner_rounding,$(SIM_RUNS))
sim_args_corner_rounding = +test=corner_rounding

.PHONY: eco1-sim

eco1-sim: eco1-source
	@$(MAKE) --no-print-directory -C $(BUILD)/eco1/src -f $(abspath tools/sim.mk) \
	  SIM_BUILD=$(abspath $(BUILD)/eco1/tb) SIM_RUNS="$(ECO1_SIM_RUNS)" sim

# LOAD DUTIES OF THE LOW-POWER REVISION
# Verilator builds the bench on the revision's RTL with the duty counters
# bound in, and the workload run gives the table tests/power/duties.txt.
DUTY_BUILD ?= build/duty
DUTY_FILES = $(SIM_FILES) tests/power/power_duty.sv tests/power/duty_bind.sv

.PHONY: power-duties

$(DUTY_BUILD)/obj/Vtfu_tb: $(DUTY_FILES)
	@mkdir -p $(DUTY_BUILD)
	verilator $(subst $(SIM_BUILD)/obj,$(DUTY_BUILD)/obj,$(VERILATOR_FLAGS)) -DTFU_LOW_POWER $(DUTY_FILES) \
	  > $(DUTY_BUILD)/verilate.log 2>&1 || { tail -40 $(DUTY_BUILD)/verilate.log; exit 1; }

power-duties: $(DUTY_BUILD)/obj/Vtfu_tb
	$(DUTY_BUILD)/obj/Vtfu_tb $(sim_args_workload) $(SIM_PERIOD) > $(DUTY_BUILD)/workload.log 2>&1
	@grep -q '^BENCH PASS' $(DUTY_BUILD)/workload.log
	python3 tests/power/duties.py $(DUTY_BUILD)/workload.log -o $(DUTY_BUILD)/duties.txt
	@cat $(DUTY_BUILD)/duties.txt

# METAL-ONLY ECOS OF THE LOW-POWER REVISION
# The release's ECO benches and the revision's directed cases run with the
# revision's define on the patched copies, each copy with its own bench
# files and the directed cases of tests/cases. ECO 2's copy runs the same
# twelve runs as ECO 1's, with the credit monitor in every run.
LP_ECO_SIM_BUILD ?= $(BUILD)/tb_lp_eco
LP_ECO1_SOURCE ?= $(BUILD)/eco1/src
LP_ECO2_SOURCE ?= $(BUILD)/eco2/src
LP_ECO1_BENCH = $(SIM_BENCH)
LP_ECO2_BENCH = $(filter-out tb/tfu_tb.sv,$(SIM_BENCH)) tb/tfu_credit_monitor.sv tb/tfu_tb.sv

# $(call lp_eco_copy,source,files)
lp_eco_copy = $(foreach file,$(2),$(if $(filter tests/%,$(file)),$(file),$(1)/$(file)))

# $(call bench_verdict,folder,runs)
define bench_verdict
	@failed=0; for run in $(2); do \
	  grep -q '^BENCH PASS' $(1)/$$run.log || { echo "$$run: no BENCH PASS in $(1)/$$run.log"; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0
endef

# $(call lp_eco_sim,name,source)
define lp_eco_sim
	@$(MAKE) --no-print-directory -C $(2) -f tools/sim.mk SIM_BUILD=$(abspath $(LP_ECO_SIM_BUILD)/$(1)) \
	  SIM_DEFINES="$(LP_ECO_DEFINES)" SIM_RUNS="$(ECO1_SIM_RUNS)" SIM_THREADS=$(SIM_THREADS) sim
	$(call bench_verdict,$(LP_ECO_SIM_BUILD)/$(1),$(ECO1_SIM_RUNS))
endef

# $(call lp_eco_cases,name,source)
define lp_eco_cases
	@$(MAKE) --no-print-directory core-reset-case SIM_BUILD=$(LP_ECO_SIM_BUILD)/$(1) SIM_DEFINES="$(LP_ECO_DEFINES)" \
	  CORE_RESET_RTL="$(addprefix $(2)/,$(SIM_RTL))" CORE_RESET_BENCH="$(call lp_eco_copy,$(2),$(CORE_RESET_BENCH))"
	@$(MAKE) --no-print-directory error-records-case SIM_BUILD=$(LP_ECO_SIM_BUILD)/$(1) SIM_DEFINES="$(LP_ECO_DEFINES)" \
	  ERROR_RECORDS_RTL="$(addprefix $(2)/,$(SIM_RTL))" ERROR_RECORDS_BENCH="$(call lp_eco_copy,$(2),$(ERROR_RECORDS_BENCH))"
endef

.PHONY: lp-eco1-sim lp-eco2-sim lp-eco1-cases lp-eco2-cases lp-eco1-gates lp-eco2-gates

lp-eco1-sim: eco1-source
	$(call lp_eco_sim,eco1,$(LP_ECO1_SOURCE))

lp-eco2-sim: eco2-source
	$(call lp_eco_sim,eco2,$(LP_ECO2_SOURCE))

lp-eco1-cases: eco1-source
	$(call lp_eco_cases,eco1,$(LP_ECO1_SOURCE))

lp-eco2-cases: eco2-source
	$(call lp_eco_cases,eco2,$(LP_ECO2_SOURCE))

# NETLISTS OF THE ECO REVISIONS
# ECO 1's lane netlist runs under the copy's top RTL, ECO 2's top netlist
# with ECO 1's lane netlist, both from a random start as the sign-off runs
# netlists. The rounding cases run on both levels, the credits case with
# its monitor on the top, and the core reset case on both.
LP_ECO_GATES ?= $(LP_ECO_SIM_BUILD)/gates
LP_ECO1_GATE_RUNS ?= corner_rounding
LP_ECO2_GATE_RUNS ?= throughput_10 throughput_40 corner_rounding
LP_ECO_GATE_VERILATOR = $(PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(SIM_THREADS) $(CORE_RESET_GATE_OPT) $(addprefix +define+,$(LP_ECO_DEFINES))
LP_ECO_GATE_ARGS = +verilator+rand+reset+2 +verilator+seed+1 $(CORE_RESET_ARGS) $(SIM_PERIOD)

LP_ECO1_GATE_DESIGN = $(LP_ECO1_NETLIST) $(addprefix $(LP_ECO1_SOURCE)/,$(filter-out rtl/lane/%,$(SIM_RTL)))
LP_ECO2_GATE_DESIGN = $(LP_ECO2_NETLIST) $(LP_ECO1_NETLIST) $(addprefix $(LP_ECO2_SOURCE)/,$(SCAN_MACROS) rtl/tfu_pkg.sv)

LP_ECO1_GATE_FILES = $(SIM_CELLS) $(LP_ECO1_GATE_DESIGN)
LP_ECO2_GATE_FILES = $(SIM_CELLS) $(LP_ECO2_GATE_DESIGN)

# The builds follow their files by checksum, since a netlist named by
# another path can be older than the last build, and a new copy of the
# sources is newer than the build with the same files.
$(LP_ECO_GATES)/eco1/stamp: FORCE
	$(call checksum,$(LP_ECO1_GATE_FILES) $(call lp_eco_copy,$(LP_ECO1_SOURCE),$(LP_ECO1_BENCH) $(CORE_RESET_BENCH)))

$(LP_ECO_GATES)/eco2/stamp: FORCE
	$(call checksum,$(LP_ECO2_GATE_FILES) $(call lp_eco_copy,$(LP_ECO2_SOURCE),$(LP_ECO2_BENCH) $(CORE_RESET_BENCH)))

# Fill, decap and tap cells have no pins and no model
$(LP_ECO_GATES)/eco1/pinless_cells.sv: $(LP_ECO_GATES)/eco1/stamp
	awk '$$3 == "();" { print $$1 }' $(LP_ECO1_NETLIST) | sort -u | awk '{ printf "module %s;\nendmodule\n\n", $$1 }' > $@

$(LP_ECO_GATES)/eco2/pinless_cells.sv: $(LP_ECO_GATES)/eco2/stamp
	awk '$$3 == "();" { print $$1 }' $(LP_ECO2_NETLIST) $(LP_ECO1_NETLIST) | sort -u \
	  | awk '{ printf "module %s;\nendmodule\n\n", $$1 }' > $@

# $(call lp_eco_verilate,bench top,files)
define lp_eco_verilate
	@mkdir -p $(@D)
	$(LP_ECO_GATE_VERILATOR) --top-module $(1) --Mdir $(@D) $(SCAN_BUILD)/cells.v $(@D)/../pinless_cells.sv $(2) \
	  > $(@D)/../verilate_$(1).log 2>&1 || { tail -40 $(@D)/../verilate_$(1).log; exit 1; }
endef

$(LP_ECO_GATES)/eco1/tb/Vtfu_tb: $(SCAN_BUILD)/cells.v $(LP_ECO_GATES)/eco1/pinless_cells.sv
	$(call lp_eco_verilate,tfu_tb,$(LP_ECO1_GATE_FILES) $(call lp_eco_copy,$(LP_ECO1_SOURCE),$(LP_ECO1_BENCH)))

$(LP_ECO_GATES)/eco1/core_reset/Vcore_reset_case: $(SCAN_BUILD)/cells.v $(LP_ECO_GATES)/eco1/pinless_cells.sv
	$(call lp_eco_verilate,core_reset_case,$(LP_ECO1_GATE_FILES) $(call lp_eco_copy,$(LP_ECO1_SOURCE),$(CORE_RESET_BENCH)))

$(LP_ECO_GATES)/eco2/tb/Vtfu_tb: $(SCAN_BUILD)/cells.v $(LP_ECO_GATES)/eco2/pinless_cells.sv
	$(call lp_eco_verilate,tfu_tb,$(LP_ECO2_GATE_FILES) $(call lp_eco_copy,$(LP_ECO2_SOURCE),$(LP_ECO2_BENCH)))

$(LP_ECO_GATES)/eco2/core_reset/Vcore_reset_case: $(SCAN_BUILD)/cells.v $(LP_ECO_GATES)/eco2/pinless_cells.sv
	$(call lp_eco_verilate,core_reset_case,$(LP_ECO2_GATE_FILES) $(call lp_eco_copy,$(LP_ECO2_SOURCE),$(CORE_RESET_BENCH)))

# $(call lp_eco_gate_runs,folder,runs)
define lp_eco_gate_runs
	@$(foreach run,$(2),$(1)/tb/Vtfu_tb $(sim_args_$(run)) $(LP_ECO_GATE_ARGS) > $(1)/$(run).log 2>&1; \
	  grep -E '^BENCH' $(1)/$(run).log | tail -1 | sed 's/^/gates $(run): /';) true
	$(call core_reset_run,$(1)/core_reset.log,$(1)/core_reset/Vcore_reset_case $(LP_ECO_GATE_ARGS))
	$(call bench_verdict,$(1),$(2))
endef

# The copies are made first, since the benches' files are in them.
lp-eco1-gates: eco1-source
	@$(MAKE) --no-print-directory $(LP_ECO_GATES)/eco1/tb/Vtfu_tb $(LP_ECO_GATES)/eco1/core_reset/Vcore_reset_case
	$(call lp_eco_gate_runs,$(LP_ECO_GATES)/eco1,$(LP_ECO1_GATE_RUNS))

lp-eco2-gates: eco2-source
	@$(MAKE) --no-print-directory $(LP_ECO_GATES)/eco2/tb/Vtfu_tb $(LP_ECO_GATES)/eco2/core_reset/Vcore_reset_case
	$(call lp_eco_gate_runs,$(LP_ECO_GATES)/eco2,$(LP_ECO2_GATE_RUNS))
