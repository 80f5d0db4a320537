# Kirkwall-TRK top level after its second functional ECO: the same limits as the top level
kind = "block"
kit = "asap7"

# planned 10,000 cells of its own; synthesis settings alone move the count by half
cells = 20000

[limits]
# 3% static drop per rail, shared as 2.0% at the top and 1.0% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates, in mW per instance
[power.macro_mw]
fakeram7_256x256 = 9.0
fakeram_256x64 = 3.0

# functional clocks
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite on the south edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# samples from the RF front end on the west edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# interrupt, time mark and the rest, on the core clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# correlator load in live tracking, 64 channels per cluster
[[goal]]
figure = "bench_correlator_busy_pct"
max = 50

# one 16-sample channel update per cycle during replay
[[goal]]
figure = "bench_updates_per_cycle"
min = 0.95

# die of four 56% partitions in a 2x2 around the spine with 10 um channels
# (routed die 329.51 x 371.79 um = 122,508 um2 after the area recovery)
[[goal]]
figure = "die_area_um2"
max = 123000
