include = "signoff/halyard_mre.limits.toml"
design = "designs/halyard_mre.json"
patience = 4

[files]
synth = "build/halyard_mre/synth.v"
odb = "build/halyard_mre/final.odb"
gds = "build/halyard_mre/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/halyard_mre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halyard_mre.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "mre_pipe"
lef = "build/mre_pipe/views/mre_pipe.lef"
gds = "build/mre_pipe/final.gds"
lib = { slow = "build/mre_pipe/views/mre_pipe_slow.lib", fast = "build/mre_pipe/views/mre_pipe_fast.lib", typical = "build/mre_pipe/views/mre_pipe_typical.lib" }

[[macro]]
name = "mre_count"
lef = "build/mre_count/views/mre_count.lef"
gds = "build/mre_count/final.gds"
lib = { slow = "build/mre_count/views/mre_count_slow.lib", fast = "build/mre_count/views/mre_count_fast.lib", typical = "build/mre_count/views/mre_count_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, each into its own two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one ahead of each partition's scan_in pin, transparent while clk is low"
