# Drain partition sign-off
include = "signoff/tru_drain.limits.toml"
design = "designs/tru_drain.json"

[files]
synth = "build/tru_drain/synth.v"
odb = "build/tru_drain/final.odb"
gds = "build/tru_drain/final.gds"

# ports wired straight to the top's pins: the top's budget plus 40 ps of top wiring
[[timing.port]]
name = "alloc_valid"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_warp*"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_dst*"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_chmask*"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_fmt*"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_lanes*"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_ready"
modes = ["func"]
output_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_slot*"
modes = ["func"]
output_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rf_busy*"
modes = ["func"]
input_ns = [-0.0205, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rf_wr_*"
modes = ["func"]
output_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# return data and quad-accept notice, straight from a station register's output: the
# minimum takes 20 ps of the station's clock-to-output (specification, "Partition port
# budgets")
[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [-0.0005, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qa_*"
modes = ["func"]
input_ns = [-0.0005, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rs_*"
modes = ["shift"]
input_ns = [-0.0005, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qa_*"
modes = ["shift"]
input_ns = [-0.0005, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ports that face the top's stations, registered at both ends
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
sdc = ["constraints/tru_drain.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_drain.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the other partition's memory, needed only to build the top-level bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# scan ports that the flow adds
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
