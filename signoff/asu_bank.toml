# Bank partition, placed four times at the top
include = ["signoff/asu_bank.limits.toml"]
name = "asu_bank-$variant"
design = "designs/asu_bank.json"

[vars]
variant = "base"
layout = "final"

[files]
synth = "build/asu_bank/synth.v"
def = "build/asu_bank/$layout.def"
gds = "build/asu_bank/final.gds"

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

# Every port is registered inside, and the top adds one cycle of wire between
# partitions, which leaves the bank 226 ps of each cycle at its ports.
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

# Scan shift at 100 MHz leaves 3 ns of each cycle outside the partition, on
# the scan ports and on the functional ports, which are idle.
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

# Power on the workload run, as signed off. The SRAMs' Liberty power is the
# power check's macro figure less the limits' added estimates (4 x 1.5 mW for
# the data macros and 0.4 mW for the tag macro).
[[goal]]
figure = "power_mw"
max = 22.0

[[goal]]
figure = "sram_liberty_power_mw"
value = "macro_power_mw - 6.4"
max = 10.0
