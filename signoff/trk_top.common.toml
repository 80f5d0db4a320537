# Top level: sign-off settings that the released top and its ECOs share
related_clocks = [["core_clk", "axi_clk"]]

# SoC feed points: one per rail every 40 um on the M9 straps (scripts/power_sources.py on the routed top)
[power]
sources.VDD = [["M9", 8.540, 27.540], ["M9", 8.540, 67.540], ["M9", 8.540, 107.540], ["M9", 8.540, 147.540], ["M9", 8.540, 187.540], ["M9", 8.540, 227.540], ["M9", 8.540, 267.540], ["M9", 8.540, 307.540], ["M9", 8.540, 347.540], ["M9", 48.540, 27.540], ["M9", 48.540, 67.540], ["M9", 48.540, 107.540], ["M9", 48.540, 147.540], ["M9", 48.540, 187.540], ["M9", 48.540, 227.540], ["M9", 48.540, 267.540], ["M9", 48.540, 307.540], ["M9", 48.540, 347.540], ["M9", 88.540, 27.540], ["M9", 88.540, 67.540], ["M9", 88.540, 107.540], ["M9", 88.540, 147.540], ["M9", 88.540, 187.540], ["M9", 88.540, 227.540], ["M9", 88.540, 267.540], ["M9", 88.540, 307.540], ["M9", 88.540, 347.540], ["M9", 128.540, 27.540], ["M9", 128.540, 67.540], ["M9", 128.540, 107.540], ["M9", 128.540, 147.540], ["M9", 128.540, 187.540], ["M9", 128.540, 227.540], ["M9", 128.540, 267.540], ["M9", 128.540, 307.540], ["M9", 128.540, 347.540], ["M9", 168.540, 27.540], ["M9", 168.540, 67.540], ["M9", 168.540, 107.540], ["M9", 168.540, 147.540], ["M9", 168.540, 187.540], ["M9", 168.540, 227.540], ["M9", 168.540, 267.540], ["M9", 168.540, 307.540], ["M9", 168.540, 347.540], ["M9", 208.540, 27.540], ["M9", 208.540, 67.540], ["M9", 208.540, 107.540], ["M9", 208.540, 147.540], ["M9", 208.540, 187.540], ["M9", 208.540, 227.540], ["M9", 208.540, 267.540], ["M9", 208.540, 307.540], ["M9", 208.540, 347.540], ["M9", 248.540, 27.540], ["M9", 248.540, 67.540], ["M9", 248.540, 107.540], ["M9", 248.540, 147.540], ["M9", 248.540, 187.540], ["M9", 248.540, 227.540], ["M9", 248.540, 267.540], ["M9", 248.540, 307.540], ["M9", 248.540, 347.540], ["M9", 288.540, 27.540], ["M9", 288.540, 67.540], ["M9", 288.540, 107.540], ["M9", 288.540, 147.540], ["M9", 288.540, 187.540], ["M9", 288.540, 227.540], ["M9", 288.540, 267.540], ["M9", 288.540, 307.540], ["M9", 288.540, 347.540]]
sources.VSS = [["M9", 5.540, 24.540], ["M9", 5.540, 64.540], ["M9", 5.540, 104.540], ["M9", 5.540, 144.540], ["M9", 5.540, 184.540], ["M9", 5.540, 224.540], ["M9", 5.540, 264.540], ["M9", 5.540, 304.540], ["M9", 5.540, 344.540], ["M9", 45.540, 24.540], ["M9", 45.540, 64.540], ["M9", 45.540, 104.540], ["M9", 45.540, 144.540], ["M9", 45.540, 184.540], ["M9", 45.540, 224.540], ["M9", 45.540, 264.540], ["M9", 45.540, 304.540], ["M9", 45.540, 344.540], ["M9", 85.540, 24.540], ["M9", 85.540, 64.540], ["M9", 85.540, 104.540], ["M9", 85.540, 144.540], ["M9", 85.540, 184.540], ["M9", 85.540, 224.540], ["M9", 85.540, 264.540], ["M9", 85.540, 304.540], ["M9", 85.540, 344.540], ["M9", 125.540, 24.540], ["M9", 125.540, 64.540], ["M9", 125.540, 104.540], ["M9", 125.540, 144.540], ["M9", 125.540, 184.540], ["M9", 125.540, 224.540], ["M9", 125.540, 264.540], ["M9", 125.540, 304.540], ["M9", 125.540, 344.540], ["M9", 165.540, 24.540], ["M9", 165.540, 64.540], ["M9", 165.540, 104.540], ["M9", 165.540, 144.540], ["M9", 165.540, 184.540], ["M9", 165.540, 224.540], ["M9", 165.540, 264.540], ["M9", 165.540, 304.540], ["M9", 165.540, 344.540], ["M9", 205.540, 24.540], ["M9", 205.540, 64.540], ["M9", 205.540, 104.540], ["M9", 205.540, 144.540], ["M9", 205.540, 184.540], ["M9", 205.540, 224.540], ["M9", 205.540, 264.540], ["M9", 205.540, 304.540], ["M9", 205.540, 344.540], ["M9", 245.540, 24.540], ["M9", 245.540, 64.540], ["M9", 245.540, 104.540], ["M9", 245.540, 144.540], ["M9", 245.540, 184.540], ["M9", 245.540, 224.540], ["M9", 245.540, 264.540], ["M9", 245.540, 304.540], ["M9", 245.540, 344.540], ["M9", 285.540, 24.540], ["M9", 285.540, 64.540], ["M9", 285.540, 104.540], ["M9", 285.540, 144.540], ["M9", 285.540, 184.540], ["M9", 285.540, 224.540], ["M9", 285.540, 264.540], ["M9", 285.540, 304.540], ["M9", 285.540, 344.540], ["M9", 325.540, 24.540], ["M9", 325.540, 64.540], ["M9", 325.540, 104.540], ["M9", 325.540, 144.540], ["M9", 325.540, 184.540], ["M9", 325.540, 224.540], ["M9", 325.540, 264.540], ["M9", 325.540, 304.540], ["M9", 325.540, 344.540]]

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
reason = "in shift the synchronizers' flops are links of the scan chains, so a first stage also feeds the next link; shift does not use the resets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# clock-domain crossings of the sample capture
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.row_toggle"]
reason = "the row-complete toggle, taken into the core domain by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.sample_busy"]
reason = "the sample side's reset state, synchronized so that the core side re-arms its edge detector without taking a row"

[[crossing]]
scheme = "qualified"
from = ["u_capture.row_hold"]
to = ["u_capture.row_data"]
reason = "the row is held for 16 sample clocks after its toggle, and the core side copies it only on the synchronized toggle"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "the bridge ignores the protection bits and the byte offset within a word, as the interface specifies"
