# Top level after ECO 1: the routed top of release 1.3 with IRQ_STATUS bit 0 counting a
# threshold of 0 as 1
include = ["signoff/trk_top_eco1.limits.toml", "signoff/trk_top.common.toml"]
design = "designs/trk_top_eco1.json"

[files]
synth = "build/trk_top_eco1/synth.v"
def = "build/trk_top_eco1/final.def"
gds = "build/trk_top_eco1/final.gds"

[frozen]
start = "build/trk_top/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# the change in gates, against the frozen layout
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 40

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
