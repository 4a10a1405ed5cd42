include = "signoff/gtpu_encap.limits.toml"
design = "designs/gtpu_encap.json"

# build folder; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gtpu_encap/synth/gtpu_encap.v"
def = "$build/gtpu_encap/final/gtpu_encap.def"
gds = "$build/gtpu_encap/final/gtpu_encap.gds"

[[mode]]
name = "func"
sdc = ["constraints/gtpu_encap/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtpu_encap/shift.sdc"]

# Port budgets of the partition, from the specification's section on budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# every memory of the engine, for the bench, which runs the whole top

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

[[allow]]
what = "unread_input"
names = ["cfg_req_addr[0]", "cfg_req_addr[1]"]
reason = "window offsets are word aligned and address bits 1:0 are ignored, so the two byte-address bits carry no information"

# the partition alone, with end markers of every color, from a start of zeros and a random one
[[extra_bench]]
top = "gtpu_encap_tb"
files = ["tb/encap/gtpu_encap_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+verilator+rand+reset+0", "+verilator+rand+reset+2 +verilator+seed+3"]
