# RTL SIMULATION
# Verilator builds the testbench once, then runs it for each run name below.
# Poppy runs the same files in four states.

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4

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

$(SIM_BUILD)/obj/Vtfu_tb: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)
	verilator $(VERILATOR_FLAGS) $(SIM_FILES) > $(SIM_BUILD)/verilate.log 2>&1 || { tail -40 $(SIM_BUILD)/verilate.log; exit 1; }

$(SIM_BUILD)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(SIM_FILES) > $@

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
