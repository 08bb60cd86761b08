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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
