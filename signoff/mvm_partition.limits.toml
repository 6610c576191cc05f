# mvm_partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                      # twice the estimate of 23,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 51% utilization (206.064 x 118.800 um)
[[goal]]
figure = "die_area_um2"
max = 24500
