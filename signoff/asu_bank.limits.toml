# Bank partition, placed four times at the top
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram7_64x28 = 0.4

# Outline at the starting utilization of 52%
[[goal]]
figure = "die_area_um2"
min = 9000
max = 9300
