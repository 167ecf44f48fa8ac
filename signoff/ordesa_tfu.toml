include = ["signoff/ordesa_tfu.limits.toml", "signoff/ordesa_tfu_power.toml"]
design = "designs/ordesa_tfu.json"
patience = 3

[vars]
lane = "build/tfu_lane"

[files]
synth = "build/ordesa_tfu/synth/synth.v"
def = "build/ordesa_tfu/6_final.def"
gds = "build/ordesa_tfu/6_final.gds"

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
lef = "$lane/views/tfu_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/tfu_lane_slow.lib", typical = "$lane/views/tfu_lane_typical.lib", fast = "$lane/views/tfu_lane_fast.lib" }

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

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take their scan inputs, so the resets reach no chain until capture"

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
