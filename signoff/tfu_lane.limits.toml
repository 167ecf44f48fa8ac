# Filter lane partition, placed four times in the top
kind = "block"
kit = "asap7"
cells = 56000                    # twice the planned 28,000 cells of one lane

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# POWER
[limits]
ir_drop_pct = 0.5                # the lane's share of the 2% a rail

[power.macro_mw]
fakeram_256x64 = 3.5
fakeregfile_64x64 = 2.5

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE
# 2:1 outline at 48% utilization (164.16 x 82.08 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 13500.0
