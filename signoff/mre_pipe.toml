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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
