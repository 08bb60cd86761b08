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

[[extra_bench]]
top = "mre_pipe_tb"
files = ["tb/mre_model.sv", "tb/mre_pipe_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.41]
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
name = "push_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [-0.055, 0.41]

[[timing.port]]
name = "node_req_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [-0.035, 0.46]

[[timing.port]]
name = "node_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "copy_*"
modes = ["func"]
input_ns = [-0.015, 0.535]
output_ns = [-0.03, 0.53]

[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [-0.01, 0.53]

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [-0.035, 0.565]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.58]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers that test_mode bypasses are at the top; the partition keeps the port so that every level has the same test pins"
