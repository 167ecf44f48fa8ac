# Sampler top level with four hardened lanes, low-power revision
kind = "block"
kit = "asap7"
cells = 34000                    # twice the planned 17,000 cells of the top's own logic

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0                 # register port at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "sreq_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cret*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "creq*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "sres_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]          # scan ports, and every port in scan shift
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# POWER
[limits]
ir_drop_pct = 1.5                # the top's share of the 2% a rail; the lane holds 0.5

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.5

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "sample_interval_at_8_columns"
value = "bench_cycles_per_sample * bench_mult_columns / 8"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 26.0

# OUTLINE
# the released top's outline (332.64 x 205.20 um): the revision takes the same place on the die
[[goal]]
figure = "die_area_um2"
min = 68200.0
max = 68300.0

# POWER AND AREA RECOVERY
# on the workload run at the typical corner, with the SRAM power above and the four lanes (release 175.7 mW, 6,178 um2)
[[goal]]
figure = "power_mw"
max = 113.0

# the top's own cells: clock tree, flip-flops and other logic (release 13.5 mW)
[[goal]]
figure = "own_logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 12.0

[[goal]]
figure = "cell_area_um2"
max = 5800.0
