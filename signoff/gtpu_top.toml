include = "signoff/gtpu_top.limits.toml"
design = "designs/gtpu_top.json"

# build folder; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gtpu_top/synth/gtpu_top.v"
def = "$build/gtpu_top/final/gtpu_top.def"
gds = "$build/gtpu_top/final/gtpu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/gtpu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtpu_top/shift.sdc"]

# The AXI4-Lite and irq budgets count from clk_axi_out, the management
# bridge's clock at its pin, so it is held to clk_axi's limits.
[[timing.clock]]
name = "clk_axi_out"
modes = ["func"]
period_ns = 1.360
uncertainty_ns = [0.008, 0.020]

# Scan pins in the functional mode, and every port in shift mode, with the
# budgets that the constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.136]
output_ns = [0.0, 0.136]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and after global placement the top's own flops are stitched between u_encap's scan outputs and the scan_out ports, while every partition's scan input stays as the RTL drives it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
reason = "both resets are asynchronous pins that enter through their own synchronizers"

[[macro]]
name = "gtpu_slice"
lef = "$build/gtpu_top/abstracts/gtpu_slice.lef"
gds = "$build/gtpu_slice/final/gtpu_slice.gds"
lib = { slow = "$build/gtpu_top/abstracts/gtpu_slice_ss.lib", typical = "$build/gtpu_top/abstracts/gtpu_slice_tt.lib", fast = "$build/gtpu_top/abstracts/gtpu_slice_ff.lib" }

[[macro]]
name = "gtpu_encap"
lef = "$build/gtpu_top/abstracts/gtpu_encap.lef"
gds = "$build/gtpu_encap/final/gtpu_encap.gds"
lib = { slow = "$build/gtpu_top/abstracts/gtpu_encap_ss.lib", typical = "$build/gtpu_top/abstracts/gtpu_encap_tt.lib", fast = "$build/gtpu_top/abstracts/gtpu_encap_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[coverage.exclude]]
module = "gtpu_slice_lookup"
text = ["end else if (!sweep) begin"]
reason = "a table command starts only once the slice is ready after its sweep, and the core reset that starts a sweep also clears the command, so no command waits during a sweep"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*", "s_axi_wstrb*"]
reason = "every register is written and read as a whole 32-bit word at any privilege, as the interface specifies, so the protection bits and byte strobes carry nothing"
