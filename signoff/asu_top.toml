# Top level with its own logic; the partitions are hardened blocks
include = ["signoff/asu_top.limits.toml"]
name = "asu_top-$variant"
design = "design.json"

[vars]
variant = "base"
layout = "final"

[files]
synth = "build/asu_top/synth.v"
def = "build/asu_top/$layout.def"
gds = "build/asu_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/asu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/asu_top.shift.sdc"]

# Hardened partitions, with a timing view a corner from their own runs
[[macro]]
name = "asu_bank"
lef = "build/asu_top/abstracts/asu_bank.lef"
gds = "build/asu_bank/final.gds"
lib = { slow = "build/asu_top/abstracts/asu_bank_slow.lib", typical = "build/asu_top/abstracts/asu_bank_typical.lib", fast = "build/asu_top/abstracts/asu_bank_fast.lib" }

[[macro]]
name = "asu_ingress"
lef = "build/asu_top/abstracts/asu_ingress.lef"
gds = "build/asu_ingress/final.gds"
lib = { slow = "build/asu_top/abstracts/asu_ingress_slow.lib", typical = "build/asu_top/abstracts/asu_ingress_typical.lib", fast = "build/asu_top/abstracts/asu_ingress_fast.lib" }

# The SRAMs inside the banks, with the kit's views and the project's models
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

# Drivers and loads of the specification's port budgets
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

# The fabric switch is far, behind a repeater at the block's edge.
[[timing.port]]
name = "plane_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The HBM controller is adjacent.
[[timing.port]]
name = "axi_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The neighbouring ring node is one top-level wire away.
[[timing.port]]
name = "ring_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The resets are asynchronous and bounded into their synchronizers.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

# The scan ports carry nothing in functional mode and lead straight to the
# partitions' scan pins.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz leaves 3 ns of each cycle outside the block, on the
# scan ports and on the functional ports, which are idle.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossings between the core and ring clock domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its domain by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q*"]
modes = ["func"]
reason = "the ring node's request, held until acknowledged, enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_q*", "u_ring_node.write_q*", "u_ring_node.data_q*"]
modes = ["func"]
reason = "the request payload stays steady while the request is high, and the core captures it behind a clock gate opened by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_q*"]
modes = ["func"]
reason = "the core's acknowledge, held until the request drops, enters the ring domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data_q*", "u_registers.error_q*"]
modes = ["func"]
reason = "the read data stays steady while the acknowledge is high, and the ring node captures it behind a clock gate opened by the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the node number is strapped for each instance and never changes while the block runs"

# In shift mode the scan enable is free, so every synchronizer stage also
# shifts a chain; the chains are checked by the scan shift simulation.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "u_ring_node.*", "u_registers.*"]
modes = ["shift"]
reason = "scan shift passes through the synchronizers as plain chain stages"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by location after global placement"
