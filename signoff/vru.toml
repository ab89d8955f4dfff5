include = ["signoff/vru.limits.toml", "signoff/vru.bumps.toml"]
design = "design.json"

[vars]
build = "build/vru"
slice = "build/vru_slice/views"
slice_layout = "build/vru_slice"

[files]
synth = "$build/synth/vru.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vru.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vru.sdc"]

[[macro]]
name = "vru_slice"
lef = "$slice/vru_slice.lef"
gds = "$slice_layout/final.gds"
lib = { slow = "$slice/vru_slice_slow.lib", typical = "$slice/vru_slice_typical.lib", fast = "$slice/vru_slice_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched through the spine flops and the slices after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan word for half a cycle where a chain crosses between the spine and a slice"

# full rate with the binner interleaving long bins, a condition of the plan beyond the locked workload goal
[[goal]]
figure = "bench_depth_pixels_per_clock_interleaved"
min = 60.8
