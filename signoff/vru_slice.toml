include = ["signoff/vru_slice.limits.toml", "signoff/vru_slice.budgets.toml"]
design = "designs/vru_slice.json"

[vars]
build = "build/vru_slice"

[files]
synth = "$build/synth/vru_slice.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the spare stage places and ties spare groups in free sites of the routed slice and routes only their tie nets and
# the spare flops' clock leaves
[frozen]
start = "$build/orfs/results/asap7/vru_slice/base/6_final.def"
keep = ["placement", "pins", "outline"]
reason = "spare cells go into free sites of the routed slice, and no cell of the slice before them moves"

# power and IR drop over the sustained window of the workload run, which draws more than the whole run's average;
# the top charges each slice this power and spreads its IR map, so that both levels count the same clocks
[power]
from_ns = "depth_window_from_ns"
to_ns = "depth_window_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/vru_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vru_slice.sdc"]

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
reason = "the slice's eight scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied to a constant at each copy in the top and never changes, so it has no input delay and only a one-period bound"

[[extra_bench]]
top = "vru_reset_cases_tb"
files = ["rtl/vru_link_decode.sv", "rtl/vru_config_regs.sv", "rtl/vru_dealer.sv", "rtl/vru_spine_credits.sv", "rtl/vru_order_queue.sv", "rtl/vru_bcast_station.sv", "rtl/vru_sur_station.sv", "rtl/vru_p2_station.sv", "rtl/vru_sur_buffer.sv", "rtl/vru_spine_return.sv", "rtl/vru_spine.sv", "rtl/vru_scan_lockup.sv", "rtl/vru.sv", "tests/vru_reset_cases_tb.sv"]
plusargs = ["+case=reset_mid_pass", "+case=reset_sweep", "+case=reset_sweep +slot=1", "+case=first_write", "+case=pass_two +seed=1", "+case=pass_two +seed=2", "+case=list_overlap"]
