# Tracking-cluster partition
include = "signoff/trk_cluster.limits.toml"
design = "designs/trk_cluster.json"

[files]
synth = "build/trk_cluster/synth.v"
def = "build/trk_cluster/final.def"
gds = "build/trk_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/trk_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trk_cluster.shift.sdc"]

# partition port budgets, one set for all four placements (see the budget document)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAM macros, with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The workload runs on the top's bench, which builds the ring SRAMs too.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["bw_replay"]
reason = "the partition takes live and replayed band words alike, so it has no use for the flag that the top sends with them"
