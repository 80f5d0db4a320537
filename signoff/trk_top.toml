# Top level: spine logic around four placements of the tracking-cluster partition
include = "signoff/trk_top.limits.toml"
design = "designs/trk_top.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/trk_top/synth.v"
def = "build/trk_top/final.def"
gds = "build/trk_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/trk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trk_top.shift.sdc"]

# hardened partition
[[macro]]
name = "trk_cluster"
lef = "build/trk_cluster/abstract/trk_cluster.lef"
gds = "build/trk_cluster/final.gds"
lib = { slow = "build/trk_cluster/abstract/trk_cluster_ss.lib", typical = "build/trk_cluster/abstract/trk_cluster_tt.lib", fast = "build/trk_cluster/abstract/trk_cluster_ff.lib" }

# SRAM macros of both levels, with the project's behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "sample_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "sample_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
