include = "signoff/mre_count.limits.toml"
design = "designs/mre_count.json"

[files]
synth = "build/mre_count/synth.v"
odb = "build/mre_count/final.odb"
gds = "build/mre_count/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_count.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_count.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.37]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "set_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [-0.01, 0.515]
output_ns = [-0.025, 0.565]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [-0.05, 0.37]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.505]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers that test_mode bypasses are at the top; the partition keeps the port so that every level has the same test pins"
