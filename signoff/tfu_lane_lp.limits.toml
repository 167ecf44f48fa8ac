# Filter lane partition, low-power revision: the released function, ports, macros, clock and outline with less power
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
# the released lane's outline (164.16 x 82.08 um): the revision takes the same place in the top
[[goal]]
figure = "die_area_um2"
min = 13450.0
max = 13500.0

# POWER AND AREA RECOVERY
# on the workload run at the typical corner, with the SRAM power above (release 34.3 mW, 4,541 um2)
[[goal]]
figure = "power_mw"
max = 23.0

[[goal]]
figure = "cell_area_um2"
max = 4600.0
