include = ["signoff/im2col_top.limits.toml", "signoff/im2col_top.bumps.toml", "signoff/im2col_top.views.toml", "signoff/im2col_top.faults.toml", "signoff/im2col_top.$power_mode.toml"]
design = "designs/im2col_top.json"
name = "im2col_top$power_run"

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
synth = "build/im2col_top/1_synth.v"
def = "build/im2col_top/9_final.def"
gds = "build/im2col_top/9_final.gds"

[power]
mode = "$power_mode"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/im2col_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2col_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/im2col_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/im2col_top.sdc"]

[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "mbist"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "im2col_slice"
lef = "build/im2col_slice/im2col_slice.lef"
gds = "build/im2col_slice/9_final.gds"
lib = { slow = "build/im2col_slice/im2col_slice_slow.lib", typical = "build/im2col_slice/im2col_slice_typical.lib", fast = "build/im2col_slice/im2col_slice_fast.lib" }

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "net_wr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = "eng*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = "net_wr_*"
load_ff = 10

[[timing.port]]
name = "apb_*"
load_ff = 10

[[timing.port]]
name = "jtag_*"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset input enters its domain through a two-flop synchronizer behind reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady around every clock pulse"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously as IEEE 1149.1 defines; the tester releases it with jtag_tms high, so the TAP stays in Test-Logic-Reset whatever edge it meets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.layer_request*"]
reason = "layer start request level, four-phase handshake into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.layer_shape*", "u_regfile.layer_kernel*", "u_regfile.layer_padding*", "u_regfile.layer_base*"]
reason = "layer registers are held while the request is pending and loaded into the shadow registers behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_control.layer_ack*", "u_start_control.layer_busy*", "u_start_control.holdoff*"]
reason = "acknowledge, busy flag and core reset flag, each a single level into pclk; the core reset flag also into tck"

[[crossing]]
scheme = "qualified"
from = ["u_start_control.layer_code*"]
reason = "the answer code is held from before the acknowledge rises until the request falls, and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_request*"]
reason = "bist start request level, four-phase handshake into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_control.bist_ack*", "u_start_control.bist_answer*", "u_mbist_controller.done*", "u_mbist_controller.running*"]
reason = "bist acknowledge, answer toggle, done and running, each a single level into tck"

[[crossing]]
scheme = "qualified"
from = ["u_start_control.bist_outcome*", "u_mbist_controller.fail*"]
reason = "the outcome is held from the answer until the next request, also through a core reset, and the fail flags while done is high; the TAP loads them only on a change of the synchronized answer toggle and on the synchronized rise of done"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every chain segment"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB byte-address bits 1:0 are ignored and no register has a field in write-data bits 31:24"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

[[coverage.exclude]]
module = "bank_arbiter"
text = ["end else if (!write_urgent) begin"]
reason = "write_grant is write_valid && (write_urgent || !write_bank_wanted), so a write that waits ungranted never has write_urgent set, and the age counter's hold arm cannot be reached"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_report.done_report*", "u_bist_report.fail_report*"]
gated_by = ["u_apb_reset_sync.*"]
reason = "bist result for STATUS: the fail summary settles a core cycle before the reported done rises and changes a cycle after it falls, and both paths are bounded to half a core cycle; each stage is cleared by the apb reset"
