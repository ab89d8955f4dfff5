include = ["signoff/vru.limits.toml", "signoff/vru.bumps.toml", "$slice_power"]
design = "design.json"

[vars]
build = "build/vru"
slice = "build/vru_slice/final_views"
slice_layout = "build/vru_slice"
# make signoff-top passes the slice's window power, written from the slice's sign-off run, with
# -D slice_power=build/power/slice_window.toml; an include that is missing stops every check, CI's included, so the
# default is an empty file, and the top then charges each slice its own run's power, which is the same window's
slice_power = "/dev/null"

[files]
synth = "$build/synth/vru.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the spare stage places and ties spare groups in free sites of the repaired top and routes only their tie nets and
# the spare flops' clock leaves
[frozen]
start = "$build/eco_bound.def"
keep = ["placement", "pins", "outline"]
reason = "spare cells go into free sites of the routed top, and no cell of the top before them moves"

# sustained workload with one slice out of the mask: 0.95 of 7 slices at 8 pixel positions
[[goal]]
figure = "bench_depth_pixels_per_clock_masked"
min = 53.2

# power and IR drop over the sustained window of the workload run, which draws more than the whole run's average;
# each slice is charged its power over the same window from its own sign-off run, through $slice_power
[power]
from_ns = "depth_window_from_ns"
to_ns = "depth_window_to_ns"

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
ports = ["scan_out*"]
stage = "layout"
reason = "the spine's scan flops are stitched by location between the last slice's lockup latches and scan_out after global placement"

[[allow]]
what = "latch"
names = ["*u_scan_lockup.u_latch"]
reason = "a lockup latch behind each slice's scan output holds the word until the falling edge, since the next slice or the spine flops may be clocked later than the slice that feeds them"

[[allow]]
what = "unread_input"
names = ["p2_req[31]", "p2_req[32]", "p2_req[33]", "p2_req[34]", "p2_req[35]", "p2_req[36]", "p2_req[37]", "p2_req[38]", "p2_req[39]", "p2_req[40]", "p2_req[41]", "p2_req[42]", "p2_req[43]", "p2_req[44]", "p2_req[45]", "p2_req[46]", "p2_req[47]", "p2_req[48]", "p2_req[49]", "p2_req[50]", "p2_req[51]", "p2_req[52]", "p2_req[53]", "p2_req[54]", "p2_req[55]", "p2_req[56]", "p2_req[57]", "p2_req[58]", "p2_req[59]", "p2_req[60]", "p2_req[61]", "p2_req[62]", "p2_req[63]", "pri_data[324]", "pri_data[325]", "pri_data[326]", "pri_data[327]", "pri_data[328]", "pri_data[329]", "pri_data[330]", "pri_data[331]", "pri_data[332]", "pri_data[333]", "pri_data[334]", "pri_data[335]", "pri_data[336]", "pri_data[337]", "pri_data[338]", "pri_data[339]", "pri_data[340]", "pri_data[341]", "pri_data[342]", "pri_data[343]", "pri_data[344]", "pri_data[345]", "pri_data[346]", "pri_data[347]", "pri_data[348]", "pri_data[349]", "pri_data[350]", "pri_data[351]"]
reason = "reserved bits of the link packet (351:324) and of the pass-two request (63:31), which the interface specification says the block ignores"

[[extra_bench]]
top = "vru_reset_cases_tb"
files = ["tests/vru_reset_cases_tb.sv"]
plusargs = ["+case=reset_mid_pass", "+case=reset_sweep", "+case=reset_sweep +slot=1", "+case=first_write", "+case=pass_two +seed=1", "+case=pass_two +seed=2", "+case=list_overlap"]
