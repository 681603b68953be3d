# Bank partition, deferred-eviction ECO revision
include = ["signoff/asu_bank.limits.toml"]
name = "asu_bank-eco"
design = "designs/asu_bank_eco.json"

[files]
synth = "build/asu_bank_eco/synth.v"
def = "build/asu_bank_eco/final.def"
gds = "build/asu_bank_eco/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/asu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/asu_bank.shift.sdc"]

# The kit's views, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["macros/fakeram7_64x28.sv"]

# The top's clock tree drives the clock pin.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

# Port budgets as in the base revision: every port is registered inside,
# and the top adds one cycle of wire between partitions.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "stat_miss"
modes = ["func"]
output_ns = [0.0, 0.850]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location after global placement"

# The ECO is a change of the routed base layout in metal alone: the patch
# takes spare cells of the base, so every cell, the fill and decap too,
# keeps its master and place, and the clock tree keeps its cells and sinks.
# No metal can be held as a whole: every rewired pin takes a new V1 via,
# and the rewired nets, whose old wires reach M6, are routed again whole
# while every other net keeps its wiring. The GDS comparison names the
# masks that change.
[frozen]
start = "build/asu_bank/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the base's spare cells"

# Cells that the ECO adds, moves, removes or resizes in the bank master
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

# Power on the workload run, with the base bank's bars. The SRAMs' Liberty
# power is the power check's macro figure less the limits' added estimates.
[[goal]]
figure = "power_mw"
max = 22.0

[[goal]]
figure = "sram_liberty_power_mw"
value = "macro_power_mw - 6.4"
max = 10.0
