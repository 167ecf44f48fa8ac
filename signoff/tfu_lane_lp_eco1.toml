include = "signoff/tfu_lane_lp.limits.toml"
design = "designs/tfu_lane_lp_eco1.json"

[files]
synth = "build/tfu_lane_lp_eco1/synth/synth.v"
def = "build/tfu_lane_lp_eco1/6_final.def"
gds = "build/tfu_lane_lp_eco1/6_final.gds"

# METAL-ONLY ECO ON THE REVISION'S LANE
# The rounding decision of each channel is rebuilt from spare cells by
# rewiring on M1 to M4. No cell is added, removed, moved or resized, and
# the lane's layers from V4 up stay as they were.
[frozen]
start = "build/tfu_lane_lp/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]

[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tfu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfu_lane_shift.sdc"]

# PORT BUDGETS
# The top registers both sides of the boundary, so each level gets half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# MUTANTS
[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a hard macro, which the layout takes as a black box; its logic is not the design's"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of a hard macro, which the layout takes as a black box; its logic is not the design's"

# COVERAGE
[[coverage.exclude]]
module = "tfu_accumulate"
text = ["if (product_valid) begin", "if (pair_valid) begin", "if (held_write) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_lane"
text = ["if (norm_valid) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_lane_fifo"
text = ["if (bypass_load) begin", "if (read_second) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_lane_sequencer"
text = ["if (issue) begin", "if (weight_valid) begin", "if (read) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_mac_column"
text = ["if (weight_load) begin", "if (enable) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_normalize"
text = ["if (start) begin", "if (partial_valid) begin", "if (product_valid) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_reciprocal"
text = ["if (busy) begin", "if (head_load) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_weight_2d"
text = ["if (pair_valid) begin", "if (tap_valid) begin", "if (product_load) begin", "if (operand_second) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"

[[coverage.exclude]]
module = "tfu_weight_bank"
text = ["if (capture) begin"]
reason = "the register's clock gate takes the same enable, so the else arm runs only while scan_en holds the gate open, and in silicon that shifts the scan chains"
