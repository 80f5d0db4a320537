# Kirkwall-TRK tracking-cluster partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 26,000 cells; synthesis settings alone move the count by half
cells = 52000

[limits]
# 3% static drop per rail, shared as 1.0% in the partition and 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates, in mW per instance
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# partition outline at 56% utilization of cells, taps and SRAMs over the core
# (routed die 120.69 x 180.36 um = 21,768 um2 after the area recovery), with
# room for a few rows of growth
[[goal]]
figure = "die_area_um2"
max = 21900
