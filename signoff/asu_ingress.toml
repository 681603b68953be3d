# Ingress partition
include = ["signoff/asu_ingress.limits.toml"]
name = "asu_ingress-$variant"
design = "designs/asu_ingress.json"

# The ingress holds 80,000 cells, and the timer's audit of its shift mode
# at the slow corner ran past the usual hour on a loaded machine, so every
# tool gets twice its usual time.
patience = 2

[vars]
variant = "base"
layout = "final"

[files]
synth = "build/asu_ingress/synth.v"
def = "build/asu_ingress/$layout.def"
gds = "build/asu_ingress/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/asu_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/asu_ingress.shift.sdc"]

# The top's clock tree drives the clock pin.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

# The plane links are wired straight to the top's pins, so they take the
# top's budget of 540 ps and 20 ps of wire.
[[timing.port]]
name = "plane_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# Every bank port is registered on both sides, and the top adds one cycle of
# wire between partitions, which leaves the ingress 226 ps of each cycle.
[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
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
name = "plane_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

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

# Power on the workload run, as signed off, at most release 2.1's (run R26)
[[goal]]
figure = "power_mw"
max = 15.17
