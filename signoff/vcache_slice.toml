include = "signoff/vcache_slice.limits.toml"
design = "designs/vcache_slice.json"
# the four constraint audits passed in 52 minutes alone (run s35) and stopped at the 60-minute time-out
# with the top's sign-off beside them (run s36)
patience = 4

[vars]
build = "build"
macro_views = "$build/flow/views"

[files]
synth = "$build/vcache_slice/synth.v"
def = "$build/vcache_slice/final.def"
gds = "$build/vcache_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcache_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/vcache_slice/scan_shift.sdc"]

# the power tables of the kit's view are placeholders, so the specified figure is added per instance
[[macro]]
name = "fakeram_256x128"
lib = "$macro_views/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.v"]

# the top's register files, which the bench around the slice holds
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.v", "sim/AO22x1_ASAP7_75t_SL.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en is low in functional operation"

[power]
workload = "test=peak"

# clock input
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# engine ports
[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.351]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports in mode func, beside the engine ports, with the clamp gate on scan_out in the top
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.381]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# inner edge, between top flops and the boundary registers
[[timing.port]]
name = ["rst_n", "grant_*", "tri_*", "attr_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift at the outer edge
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.055]
output_ns = [0.0, 4.095]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "eng_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.055]
output_ns = [0.0, 4.065]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift at the inner edge
[[timing.port]]
name = ["rst_n", "grant_*", "tri_*", "attr_*", "ret_*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
