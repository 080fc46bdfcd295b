include = ["signoff/im2col_slice_16.limits.toml", "signoff/im2col_slice_16.views.toml", "signoff/im2col_slice_16.faults.toml"]
design = "designs/im2col_slice_16.json"
name = "im2col_slice_16$power_run"

# power workload, the peak window of func unless -D sets another; a run
# of another workload takes a name of its own (-D power_run=-capture), to
# which its pending rows are narrowed
[vars]
power_run = ""
power_mode = "func"
power_workload = "test=workload"
power_from = "peak_start_ns"
power_to = "peak_end_ns"

[files]
synth = "build/im2col_slice_16/1_synth.v"
def = "build/im2col_slice_16/9_final.def"
gds = "build/im2col_slice_16/9_final.gds"

[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/im2col_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2col_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/im2col_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/im2col_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# the slice is tested where it stands, so the top's banks run in its bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rd_rsp_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rd_req_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "eng_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every chain"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the pin contract gives every slice test_mode, but the slice has no reset synchronizer or other logic that needs it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"
