# Return-buffer partition sign-off
include = "signoff/tru_rbuf.limits.toml"
design = "designs/tru_rbuf.json"

[files]
synth = "build/tru_rbuf/synth.v"
odb = "build/tru_rbuf/final.odb"
gds = "build/tru_rbuf/final.gds"

# partition ports, registered at both ends
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.0205, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.0205, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tru_rbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_rbuf.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the other partition's memory, needed only to build the top-level bench
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the partition's own bench, which checks rs_valid and the stored lanes at its pins
[[extra_bench]]
top = "tru_rbuf_tb"
files = ["model/tru_model.sv", "tb/tru_rbuf_tb.sv"]
inc = ["tb", "model"]
plusargs = ["+test=traffic", "+test=reset"]
