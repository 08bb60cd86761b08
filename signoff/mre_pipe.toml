include = "signoff/mre_pipe.limits.toml"
design = "designs/mre_pipe.json"

[files]
synth = "build/mre_pipe/synth.v"
odb = "build/mre_pipe/final.odb"
gds = "build/mre_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_pipe.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers that test_mode bypasses are at the top; the partition keeps the port so that every level has the same test pins"
