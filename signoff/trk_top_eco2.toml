# Top level after ECO 2: the routed top of release 1.4 with the gather's grant bounded and the
# AXI response valids held low by axi_rst_n
include = ["signoff/trk_top_eco2.limits.toml", "signoff/trk_top.common.toml"]
design = "designs/trk_top_eco2.json"

[files]
synth = "build/trk_top_eco2/synth.v"
def = "build/trk_top_eco2/final.def"
gds = "build/trk_top_eco2/final.gds"

# The old cones of the changed registers are removed, so the start's placement is not kept as a
# whole; no remaining cell moves (goal cells_moved). The new registers join the clock tree's
# leaf nets of their neighbours.
[frozen]
start = "build/trk_top_eco1/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_gather.hold_count*", "u_gather.discard*", "u_gather.write_cut*"]
reason = "the registers that ECO 2 adds (grant hold count, drop flags, cut write) are new sinks of existing clock leaf nets"

# the change in gates, against the start
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1500

# the release's timing aims for the top
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.050

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
