include = ["signoff/vcache.limits.toml", "signoff/vcache.power.toml"]
design = "design.json"
# The three constraint audits of the routed top stopped at their 60-minute time-out on run t26, and the
# slice's took 95 minutes on run s37; six doubles the default time-outs.
patience = 6

[vars]
build = "build"
macro_views = "$build/flow/views"
slice = "$build/vcache_slice"

[files]
synth = "$build/vcache/synth.v"
def = "$build/vcache/final.def"
gds = "$build/vcache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcache/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/vcache/func_sw_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/vcache/scan_shift.sdc"]

[[macro]]
name = "vcache_slice"
lef = "$slice/vcache_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/vcache_slice_SS.lib", typical = "$slice/vcache_slice_TT.lib", fast = "$slice/vcache_slice_FF.lib" }

# the power tables of the kit's views are placeholders, so the specified figure is added per instance
[[macro]]
name = "fakeram_256x128"
lib = "$macro_views/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = "$macro_views/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "$macro_views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.v"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.v", "sim/ICGx4_ASAP7_75t_SL.v", "sim/AO22x1_ASAP7_75t_SL.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en is low in functional operation"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the chip reset is asynchronous and reaches only the two-flop synchronizer in vc_reset_sync"

[power]
workload = "test=peak"

# clock and reset inputs
[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# scan ports in the functional modes, on the outer edges beside the engine ports
[[timing.port]]
name = "scan_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# functional ports in scan shift, strobed by the tester at the shift clock
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the feed points are generated with the grid and committed, so the configuration reads on a clean checkout
[[rebuilt]]
committed = "signoff/vcache.power.toml"
built = "$build/vcache/power_sources.toml"
