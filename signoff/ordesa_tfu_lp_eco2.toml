include = ["signoff/ordesa_tfu_lp.limits.toml", "signoff/ordesa_tfu_power.toml"]
design = "designs/ordesa_tfu_lp_eco2.json"
patience = 3

[vars]
lane = "build/tfu_lane_lp_eco1"   # ECO 1's lane
lane_abstract = "build/ordesa_tfu_lp/lane/tfu_lane.lef"   # the revision's lane abstract, which ECO 1 leaves unchanged
lane_report = "build/signoff/tfu_lane_lp_eco1_release/report.json"   # ECO 1's whole run, as make lp-signoff-lane-eco1 writes it

[files]
synth = "build/ordesa_tfu_lp_eco2/synth/synth.v"
def = "build/ordesa_tfu_lp_eco2/6_final.def"
gds = "build/ordesa_tfu_lp_eco2/6_final.gds"

# METAL-ONLY ECO ON THE REVISION'S TOP
# Each lane's issue decision is rebuilt from spare cells by rewiring on M1
# to M4. No cell is added, removed, moved or resized, and the top's layers
# from V4 up stay as they were.
[frozen]
start = "build/ordesa_tfu_lp/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
sdc = ["constraints/ordesa_tfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ordesa_tfu_shift.sdc"]

# MACROS
[[macro]]
name = "tfu_lane"
lef = "$lane_abstract"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/tfu_lane_slow.lib", typical = "$lane/views/tfu_lane_typical.lib", fast = "$lane/views/tfu_lane_fast.lib" }
report = "$lane_report"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each taken through a two-stage synchronizer that asserts and releases on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_level", "u_registers.acknowledge", "u_reset.core_open"]
reason = "the register handshake's request and acknowledge levels and the core's open status, each a register entering a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_addr", "u_config.access_write", "u_config.access_wdata", "u_registers.read_data"]
reason = "holding registers without reset, stable while the request or acknowledge level that enables their use is high"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[31]", "sreq_data[96]", "sreq_data[97]", "sreq_data[98]", "sreq_data[99]", "sreq_data[100]", "sreq_data[101]", "sreq_data[102]", "sreq_data[103]", "sreq_data[104]", "sreq_data[105]", "sreq_data[106]", "sreq_data[107]", "sreq_data[108]", "sreq_data[109]", "sreq_data[110]", "sreq_data[111]", "sreq_data[112]", "sreq_data[113]", "sreq_data[114]", "sreq_data[115]", "sreq_data[116]", "sreq_data[117]", "sreq_data[118]", "sreq_data[119]", "sreq_data[120]", "sreq_data[121]", "sreq_data[122]", "sreq_data[123]", "sreq_data[124]", "sreq_data[125]", "sreq_data[126]", "sreq_data[127]"]
reason = "ignored by specification: the reserved request bits, the byte offset of the register address, and write-data bit 31, which no register holds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# MUTANTS
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of a hard macro, which the layout takes as a black box; its logic is not the design's"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of a hard macro, which the layout takes as a black box; its logic is not the design's"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a hard macro, which the layout takes as a black box; its logic is not the design's"
