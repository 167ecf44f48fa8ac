# Filter lane partition, 1.2 GHz speed grade: the released function, ports, macros and outline at a shorter period
kind = "block"
kit = "asap7"
cells = 56000                    # twice the planned 28,000 cells of one lane

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                # 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# POWER
[limits]
ir_drop_pct = 0.5                # the lane's share of the 2% a rail

# SRAM power scaled with the clock from 3.5 and 2.5 mW at 1.06 GHz (x 1.2 / 1.06, rounded up)
[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_64x64 = 2.9

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE
# the released lane's outline (164.16 x 82.08 um): the grade takes the same place in the top
[[goal]]
figure = "die_area_um2"
min = 13450.0
max = 13500.0
