# Top level with its own logic; the partitions are hardened blocks
include = ["signoff/asu_top.limits.toml"]
name = "asu_top-$variant"
design = "design.json"

# The top holds five routed partitions and most of the block's wire, so
# every tool gets twice its usual time.
patience = 2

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
scheme = "other"
from = ["rst_n"]
to = ["u_axi_unit.*"]
modes = ["func"]
reason = "the core reset pin masks the AXI4 handshakes at once while it is low, as AXI4 asks of an asynchronous reset; the registers behind the masks clear within four edges of its fall and are still held by the synchronized reset when it rises, which the testbench asserts at the valids"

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

# Outputs that the specification fixes: every transfer is one whole 64-byte
# line, so the AXI4 addresses are line-aligned, the burst shape is constant
# and every write strobe is set, and response flit bits [63:50] of every
# plane are driven with zero.
[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
    "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]",
    "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
    "axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst",
    "axi_awburst", "axi_wstrb", "plane_rsp_flit[50]", "plane_rsp_flit[51]",
    "plane_rsp_flit[52]", "plane_rsp_flit[53]", "plane_rsp_flit[54]",
    "plane_rsp_flit[55]", "plane_rsp_flit[56]", "plane_rsp_flit[57]",
    "plane_rsp_flit[58]", "plane_rsp_flit[59]", "plane_rsp_flit[60]",
    "plane_rsp_flit[61]", "plane_rsp_flit[62]", "plane_rsp_flit[63]",
    "plane_rsp_flit[114]", "plane_rsp_flit[115]", "plane_rsp_flit[116]",
    "plane_rsp_flit[117]", "plane_rsp_flit[118]", "plane_rsp_flit[119]",
    "plane_rsp_flit[120]", "plane_rsp_flit[121]", "plane_rsp_flit[122]",
    "plane_rsp_flit[123]", "plane_rsp_flit[124]", "plane_rsp_flit[125]",
    "plane_rsp_flit[126]", "plane_rsp_flit[127]", "plane_rsp_flit[178]",
    "plane_rsp_flit[179]", "plane_rsp_flit[180]", "plane_rsp_flit[181]",
    "plane_rsp_flit[182]", "plane_rsp_flit[183]", "plane_rsp_flit[184]",
    "plane_rsp_flit[185]", "plane_rsp_flit[186]", "plane_rsp_flit[187]",
    "plane_rsp_flit[188]", "plane_rsp_flit[189]", "plane_rsp_flit[190]",
    "plane_rsp_flit[191]", "plane_rsp_flit[242]", "plane_rsp_flit[243]",
    "plane_rsp_flit[244]", "plane_rsp_flit[245]", "plane_rsp_flit[246]",
    "plane_rsp_flit[247]", "plane_rsp_flit[248]", "plane_rsp_flit[249]",
    "plane_rsp_flit[250]", "plane_rsp_flit[251]", "plane_rsp_flit[252]",
    "plane_rsp_flit[253]", "plane_rsp_flit[254]", "plane_rsp_flit[255]",
    "plane_rsp_flit[306]", "plane_rsp_flit[307]", "plane_rsp_flit[308]",
    "plane_rsp_flit[309]", "plane_rsp_flit[310]", "plane_rsp_flit[311]",
    "plane_rsp_flit[312]", "plane_rsp_flit[313]", "plane_rsp_flit[314]",
    "plane_rsp_flit[315]", "plane_rsp_flit[316]", "plane_rsp_flit[317]",
    "plane_rsp_flit[318]", "plane_rsp_flit[319]", "plane_rsp_flit[370]",
    "plane_rsp_flit[371]", "plane_rsp_flit[372]", "plane_rsp_flit[373]",
    "plane_rsp_flit[374]", "plane_rsp_flit[375]", "plane_rsp_flit[376]",
    "plane_rsp_flit[377]", "plane_rsp_flit[378]", "plane_rsp_flit[379]",
    "plane_rsp_flit[380]", "plane_rsp_flit[381]", "plane_rsp_flit[382]",
    "plane_rsp_flit[383]", "plane_rsp_flit[434]", "plane_rsp_flit[435]",
    "plane_rsp_flit[436]", "plane_rsp_flit[437]", "plane_rsp_flit[438]",
    "plane_rsp_flit[439]", "plane_rsp_flit[440]", "plane_rsp_flit[441]",
    "plane_rsp_flit[442]", "plane_rsp_flit[443]", "plane_rsp_flit[444]",
    "plane_rsp_flit[445]", "plane_rsp_flit[446]", "plane_rsp_flit[447]",
    "plane_rsp_flit[498]", "plane_rsp_flit[499]", "plane_rsp_flit[500]",
    "plane_rsp_flit[501]", "plane_rsp_flit[502]", "plane_rsp_flit[503]",
    "plane_rsp_flit[504]", "plane_rsp_flit[505]", "plane_rsp_flit[506]",
    "plane_rsp_flit[507]", "plane_rsp_flit[508]", "plane_rsp_flit[509]",
    "plane_rsp_flit[510]", "plane_rsp_flit[511]",
]
reason = "line-aligned AXI4 addresses, a fixed burst shape and full write strobes for whole-line transfers, and the response flit's unused bits [63:50] driven with zero, as the interface guide defines them"

# Inputs that the block never reads: request flit bits [127:122] of every
# plane, and bit 0 of the AXI4 responses, since only bit 1 tells an error
# (SLVERR or DECERR) from success.
[[allow]]
what = "unread_input"
names = [
    "axi_bresp[0]", "axi_rresp[0]", "plane_req_flit[122]", "plane_req_flit[123]",
    "plane_req_flit[124]", "plane_req_flit[125]", "plane_req_flit[126]",
    "plane_req_flit[127]", "plane_req_flit[250]", "plane_req_flit[251]",
    "plane_req_flit[252]", "plane_req_flit[253]", "plane_req_flit[254]",
    "plane_req_flit[255]", "plane_req_flit[378]", "plane_req_flit[379]",
    "plane_req_flit[380]", "plane_req_flit[381]", "plane_req_flit[382]",
    "plane_req_flit[383]", "plane_req_flit[506]", "plane_req_flit[507]",
    "plane_req_flit[508]", "plane_req_flit[509]", "plane_req_flit[510]",
    "plane_req_flit[511]", "plane_req_flit[634]", "plane_req_flit[635]",
    "plane_req_flit[636]", "plane_req_flit[637]", "plane_req_flit[638]",
    "plane_req_flit[639]", "plane_req_flit[762]", "plane_req_flit[763]",
    "plane_req_flit[764]", "plane_req_flit[765]", "plane_req_flit[766]",
    "plane_req_flit[767]", "plane_req_flit[890]", "plane_req_flit[891]",
    "plane_req_flit[892]", "plane_req_flit[893]", "plane_req_flit[894]",
    "plane_req_flit[895]", "plane_req_flit[1018]", "plane_req_flit[1019]",
    "plane_req_flit[1020]", "plane_req_flit[1021]", "plane_req_flit[1022]",
    "plane_req_flit[1023]",
]
reason = "request flit bits [127:122] are reserved, and bit 0 of bresp and rresp does not change whether a response is an error"

# Power on the workload run, as signed off, with each partition at its own
# sign-off figure, and the top's own cells at most release 2.1's (run R26)
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 3.06

# Supply bumps on the M9 straps, an array of each rail derived from the
# partitions' middles, each bump feeding its strap at nine points under its
# 16 um pad. The sources lists are generated: make asu_top-bump-sources
# writes them from the routed top (flow/scripts/top_bumps.tcl and
# flow/scripts/bump_sources.py).
[power]
# Each partition draws the power of its own sign-off run on the workload,
# named here so that the figure holds whichever of its GDS files was judged.
macro_mw.asu_bank = 17.94
macro_mw.asu_ingress = 14.96
sources.VDD = [
    ["M9", 38.180, 3.052], ["M9", 38.180, 5.052], ["M9", 38.180, 7.052],
    ["M9", 38.180, 9.052], ["M9", 38.180, 11.052], ["M9", 38.180, 13.052],
    ["M9", 38.180, 15.052], ["M9", 38.180, 17.052], ["M9", 38.180, 19.052],
    ["M9", 38.180, 38.740], ["M9", 38.180, 40.740], ["M9", 38.180, 42.740],
    ["M9", 38.180, 44.740], ["M9", 38.180, 46.740], ["M9", 38.180, 48.740],
    ["M9", 38.180, 50.740], ["M9", 38.180, 52.740], ["M9", 38.180, 54.740],
    ["M9", 38.180, 74.428], ["M9", 38.180, 76.428], ["M9", 38.180, 78.428],
    ["M9", 38.180, 80.428], ["M9", 38.180, 82.428], ["M9", 38.180, 84.428],
    ["M9", 38.180, 86.428], ["M9", 38.180, 88.428], ["M9", 38.180, 90.428],
    ["M9", 38.180, 110.116], ["M9", 38.180, 112.116], ["M9", 38.180, 114.116],
    ["M9", 38.180, 116.116], ["M9", 38.180, 118.116], ["M9", 38.180, 120.116],
    ["M9", 38.180, 122.116], ["M9", 38.180, 124.116], ["M9", 38.180, 126.116],
    ["M9", 38.180, 145.804], ["M9", 38.180, 147.804], ["M9", 38.180, 149.804],
    ["M9", 38.180, 151.804], ["M9", 38.180, 153.804], ["M9", 38.180, 155.804],
    ["M9", 38.180, 157.804], ["M9", 38.180, 159.804], ["M9", 38.180, 161.804],
    ["M9", 38.180, 181.492], ["M9", 38.180, 183.492], ["M9", 38.180, 185.492],
    ["M9", 38.180, 187.492], ["M9", 38.180, 189.492], ["M9", 38.180, 191.492],
    ["M9", 38.180, 193.492], ["M9", 38.180, 195.492], ["M9", 38.180, 197.492],
    ["M9", 38.180, 217.180], ["M9", 38.180, 219.180], ["M9", 38.180, 221.180],
    ["M9", 38.180, 223.180], ["M9", 38.180, 225.180], ["M9", 38.180, 227.180],
    ["M9", 38.180, 229.180], ["M9", 38.180, 231.180], ["M9", 38.180, 233.180],
    ["M9", 38.180, 252.868], ["M9", 38.180, 254.868], ["M9", 38.180, 256.868],
    ["M9", 38.180, 258.868], ["M9", 38.180, 260.868], ["M9", 38.180, 262.868],
    ["M9", 38.180, 264.868], ["M9", 38.180, 266.868], ["M9", 38.180, 268.868],
    ["M9", 38.180, 288.556], ["M9", 38.180, 290.556], ["M9", 38.180, 292.556],
    ["M9", 38.180, 294.556], ["M9", 38.180, 296.556], ["M9", 38.180, 298.556],
    ["M9", 38.180, 300.556], ["M9", 38.180, 302.556], ["M9", 38.180, 304.556],
    ["M9", 38.180, 324.244], ["M9", 38.180, 326.244], ["M9", 38.180, 328.244],
    ["M9", 38.180, 330.244], ["M9", 38.180, 332.244], ["M9", 38.180, 334.244],
    ["M9", 38.180, 336.244], ["M9", 38.180, 338.244], ["M9", 38.180, 340.244],
    ["M9", 83.540, 3.052], ["M9", 83.540, 5.052], ["M9", 83.540, 7.052],
    ["M9", 83.540, 9.052], ["M9", 83.540, 11.052], ["M9", 83.540, 13.052],
    ["M9", 83.540, 15.052], ["M9", 83.540, 17.052], ["M9", 83.540, 19.052],
    ["M9", 83.540, 38.740], ["M9", 83.540, 40.740], ["M9", 83.540, 42.740],
    ["M9", 83.540, 44.740], ["M9", 83.540, 46.740], ["M9", 83.540, 48.740],
    ["M9", 83.540, 50.740], ["M9", 83.540, 52.740], ["M9", 83.540, 54.740],
    ["M9", 83.540, 74.428], ["M9", 83.540, 76.428], ["M9", 83.540, 78.428],
    ["M9", 83.540, 80.428], ["M9", 83.540, 82.428], ["M9", 83.540, 84.428],
    ["M9", 83.540, 86.428], ["M9", 83.540, 88.428], ["M9", 83.540, 90.428],
    ["M9", 83.540, 110.116], ["M9", 83.540, 112.116], ["M9", 83.540, 114.116],
    ["M9", 83.540, 116.116], ["M9", 83.540, 118.116], ["M9", 83.540, 120.116],
    ["M9", 83.540, 122.116], ["M9", 83.540, 124.116], ["M9", 83.540, 126.116],
    ["M9", 83.540, 145.804], ["M9", 83.540, 147.804], ["M9", 83.540, 149.804],
    ["M9", 83.540, 151.804], ["M9", 83.540, 153.804], ["M9", 83.540, 155.804],
    ["M9", 83.540, 157.804], ["M9", 83.540, 159.804], ["M9", 83.540, 161.804],
    ["M9", 83.540, 181.492], ["M9", 83.540, 183.492], ["M9", 83.540, 185.492],
    ["M9", 83.540, 187.492], ["M9", 83.540, 189.492], ["M9", 83.540, 191.492],
    ["M9", 83.540, 193.492], ["M9", 83.540, 195.492], ["M9", 83.540, 197.492],
    ["M9", 83.540, 217.180], ["M9", 83.540, 219.180], ["M9", 83.540, 221.180],
    ["M9", 83.540, 223.180], ["M9", 83.540, 225.180], ["M9", 83.540, 227.180],
    ["M9", 83.540, 229.180], ["M9", 83.540, 231.180], ["M9", 83.540, 233.180],
    ["M9", 83.540, 252.868], ["M9", 83.540, 254.868], ["M9", 83.540, 256.868],
    ["M9", 83.540, 258.868], ["M9", 83.540, 260.868], ["M9", 83.540, 262.868],
    ["M9", 83.540, 264.868], ["M9", 83.540, 266.868], ["M9", 83.540, 268.868],
    ["M9", 83.540, 288.556], ["M9", 83.540, 290.556], ["M9", 83.540, 292.556],
    ["M9", 83.540, 294.556], ["M9", 83.540, 296.556], ["M9", 83.540, 298.556],
    ["M9", 83.540, 300.556], ["M9", 83.540, 302.556], ["M9", 83.540, 304.556],
    ["M9", 83.540, 324.244], ["M9", 83.540, 326.244], ["M9", 83.540, 328.244],
    ["M9", 83.540, 330.244], ["M9", 83.540, 332.244], ["M9", 83.540, 334.244],
    ["M9", 83.540, 336.244], ["M9", 83.540, 338.244], ["M9", 83.540, 340.244],
    ["M9", 122.420, 3.052], ["M9", 122.420, 5.052], ["M9", 122.420, 7.052],
    ["M9", 122.420, 9.052], ["M9", 122.420, 11.052], ["M9", 122.420, 13.052],
    ["M9", 122.420, 15.052], ["M9", 122.420, 17.052], ["M9", 122.420, 19.052],
    ["M9", 122.420, 38.740], ["M9", 122.420, 40.740], ["M9", 122.420, 42.740],
    ["M9", 122.420, 44.740], ["M9", 122.420, 46.740], ["M9", 122.420, 48.740],
    ["M9", 122.420, 50.740], ["M9", 122.420, 52.740], ["M9", 122.420, 54.740],
    ["M9", 122.420, 74.428], ["M9", 122.420, 76.428], ["M9", 122.420, 78.428],
    ["M9", 122.420, 80.428], ["M9", 122.420, 82.428], ["M9", 122.420, 84.428],
    ["M9", 122.420, 86.428], ["M9", 122.420, 88.428], ["M9", 122.420, 90.428],
    ["M9", 122.420, 110.116], ["M9", 122.420, 112.116], ["M9", 122.420, 114.116],
    ["M9", 122.420, 116.116], ["M9", 122.420, 118.116], ["M9", 122.420, 120.116],
    ["M9", 122.420, 122.116], ["M9", 122.420, 124.116], ["M9", 122.420, 126.116],
    ["M9", 122.420, 145.804], ["M9", 122.420, 147.804], ["M9", 122.420, 149.804],
    ["M9", 122.420, 151.804], ["M9", 122.420, 153.804], ["M9", 122.420, 155.804],
    ["M9", 122.420, 157.804], ["M9", 122.420, 159.804], ["M9", 122.420, 161.804],
    ["M9", 122.420, 181.492], ["M9", 122.420, 183.492], ["M9", 122.420, 185.492],
    ["M9", 122.420, 187.492], ["M9", 122.420, 189.492], ["M9", 122.420, 191.492],
    ["M9", 122.420, 193.492], ["M9", 122.420, 195.492], ["M9", 122.420, 197.492],
    ["M9", 122.420, 217.180], ["M9", 122.420, 219.180], ["M9", 122.420, 221.180],
    ["M9", 122.420, 223.180], ["M9", 122.420, 225.180], ["M9", 122.420, 227.180],
    ["M9", 122.420, 229.180], ["M9", 122.420, 231.180], ["M9", 122.420, 233.180],
    ["M9", 122.420, 252.868], ["M9", 122.420, 254.868], ["M9", 122.420, 256.868],
    ["M9", 122.420, 258.868], ["M9", 122.420, 260.868], ["M9", 122.420, 262.868],
    ["M9", 122.420, 264.868], ["M9", 122.420, 266.868], ["M9", 122.420, 268.868],
    ["M9", 122.420, 288.556], ["M9", 122.420, 290.556], ["M9", 122.420, 292.556],
    ["M9", 122.420, 294.556], ["M9", 122.420, 296.556], ["M9", 122.420, 298.556],
    ["M9", 122.420, 300.556], ["M9", 122.420, 302.556], ["M9", 122.420, 304.556],
    ["M9", 122.420, 324.244], ["M9", 122.420, 326.244], ["M9", 122.420, 328.244],
    ["M9", 122.420, 330.244], ["M9", 122.420, 332.244], ["M9", 122.420, 334.244],
    ["M9", 122.420, 336.244], ["M9", 122.420, 338.244], ["M9", 122.420, 340.244],
    ["M9", 167.780, 3.052], ["M9", 167.780, 5.052], ["M9", 167.780, 7.052],
    ["M9", 167.780, 9.052], ["M9", 167.780, 11.052], ["M9", 167.780, 13.052],
    ["M9", 167.780, 15.052], ["M9", 167.780, 17.052], ["M9", 167.780, 19.052],
    ["M9", 167.780, 38.740], ["M9", 167.780, 40.740], ["M9", 167.780, 42.740],
    ["M9", 167.780, 44.740], ["M9", 167.780, 46.740], ["M9", 167.780, 48.740],
    ["M9", 167.780, 50.740], ["M9", 167.780, 52.740], ["M9", 167.780, 54.740],
    ["M9", 167.780, 74.428], ["M9", 167.780, 76.428], ["M9", 167.780, 78.428],
    ["M9", 167.780, 80.428], ["M9", 167.780, 82.428], ["M9", 167.780, 84.428],
    ["M9", 167.780, 86.428], ["M9", 167.780, 88.428], ["M9", 167.780, 90.428],
    ["M9", 167.780, 110.116], ["M9", 167.780, 112.116], ["M9", 167.780, 114.116],
    ["M9", 167.780, 116.116], ["M9", 167.780, 118.116], ["M9", 167.780, 120.116],
    ["M9", 167.780, 122.116], ["M9", 167.780, 124.116], ["M9", 167.780, 126.116],
    ["M9", 167.780, 145.804], ["M9", 167.780, 147.804], ["M9", 167.780, 149.804],
    ["M9", 167.780, 151.804], ["M9", 167.780, 153.804], ["M9", 167.780, 155.804],
    ["M9", 167.780, 157.804], ["M9", 167.780, 159.804], ["M9", 167.780, 161.804],
    ["M9", 206.660, 3.052], ["M9", 206.660, 5.052], ["M9", 206.660, 7.052],
    ["M9", 206.660, 9.052], ["M9", 206.660, 11.052], ["M9", 206.660, 13.052],
    ["M9", 206.660, 15.052], ["M9", 206.660, 17.052], ["M9", 206.660, 19.052],
    ["M9", 206.660, 38.740], ["M9", 206.660, 40.740], ["M9", 206.660, 42.740],
    ["M9", 206.660, 44.740], ["M9", 206.660, 46.740], ["M9", 206.660, 48.740],
    ["M9", 206.660, 50.740], ["M9", 206.660, 52.740], ["M9", 206.660, 54.740],
    ["M9", 206.660, 74.428], ["M9", 206.660, 76.428], ["M9", 206.660, 78.428],
    ["M9", 206.660, 80.428], ["M9", 206.660, 82.428], ["M9", 206.660, 84.428],
    ["M9", 206.660, 86.428], ["M9", 206.660, 88.428], ["M9", 206.660, 90.428],
    ["M9", 206.660, 110.116], ["M9", 206.660, 112.116], ["M9", 206.660, 114.116],
    ["M9", 206.660, 116.116], ["M9", 206.660, 118.116], ["M9", 206.660, 120.116],
    ["M9", 206.660, 122.116], ["M9", 206.660, 124.116], ["M9", 206.660, 126.116],
    ["M9", 206.660, 145.804], ["M9", 206.660, 147.804], ["M9", 206.660, 149.804],
    ["M9", 206.660, 151.804], ["M9", 206.660, 153.804], ["M9", 206.660, 155.804],
    ["M9", 206.660, 157.804], ["M9", 206.660, 159.804], ["M9", 206.660, 161.804],
    ["M9", 245.540, 3.052], ["M9", 245.540, 5.052], ["M9", 245.540, 7.052],
    ["M9", 245.540, 9.052], ["M9", 245.540, 11.052], ["M9", 245.540, 13.052],
    ["M9", 245.540, 15.052], ["M9", 245.540, 17.052], ["M9", 245.540, 19.052],
    ["M9", 245.540, 38.740], ["M9", 245.540, 40.740], ["M9", 245.540, 42.740],
    ["M9", 245.540, 44.740], ["M9", 245.540, 46.740], ["M9", 245.540, 48.740],
    ["M9", 245.540, 50.740], ["M9", 245.540, 52.740], ["M9", 245.540, 54.740],
    ["M9", 245.540, 74.428], ["M9", 245.540, 76.428], ["M9", 245.540, 78.428],
    ["M9", 245.540, 80.428], ["M9", 245.540, 82.428], ["M9", 245.540, 84.428],
    ["M9", 245.540, 86.428], ["M9", 245.540, 88.428], ["M9", 245.540, 90.428],
    ["M9", 245.540, 110.116], ["M9", 245.540, 112.116], ["M9", 245.540, 114.116],
    ["M9", 245.540, 116.116], ["M9", 245.540, 118.116], ["M9", 245.540, 120.116],
    ["M9", 245.540, 122.116], ["M9", 245.540, 124.116], ["M9", 245.540, 126.116],
    ["M9", 245.540, 145.804], ["M9", 245.540, 147.804], ["M9", 245.540, 149.804],
    ["M9", 245.540, 151.804], ["M9", 245.540, 153.804], ["M9", 245.540, 155.804],
    ["M9", 245.540, 157.804], ["M9", 245.540, 159.804], ["M9", 245.540, 161.804],
    ["M9", 290.900, 3.052], ["M9", 290.900, 5.052], ["M9", 290.900, 7.052],
    ["M9", 290.900, 9.052], ["M9", 290.900, 11.052], ["M9", 290.900, 13.052],
    ["M9", 290.900, 15.052], ["M9", 290.900, 17.052], ["M9", 290.900, 19.052],
    ["M9", 290.900, 38.740], ["M9", 290.900, 40.740], ["M9", 290.900, 42.740],
    ["M9", 290.900, 44.740], ["M9", 290.900, 46.740], ["M9", 290.900, 48.740],
    ["M9", 290.900, 50.740], ["M9", 290.900, 52.740], ["M9", 290.900, 54.740],
    ["M9", 290.900, 74.428], ["M9", 290.900, 76.428], ["M9", 290.900, 78.428],
    ["M9", 290.900, 80.428], ["M9", 290.900, 82.428], ["M9", 290.900, 84.428],
    ["M9", 290.900, 86.428], ["M9", 290.900, 88.428], ["M9", 290.900, 90.428],
    ["M9", 290.900, 110.116], ["M9", 290.900, 112.116], ["M9", 290.900, 114.116],
    ["M9", 290.900, 116.116], ["M9", 290.900, 118.116], ["M9", 290.900, 120.116],
    ["M9", 290.900, 122.116], ["M9", 290.900, 124.116], ["M9", 290.900, 126.116],
    ["M9", 290.900, 145.804], ["M9", 290.900, 147.804], ["M9", 290.900, 149.804],
    ["M9", 290.900, 151.804], ["M9", 290.900, 153.804], ["M9", 290.900, 155.804],
    ["M9", 290.900, 157.804], ["M9", 290.900, 159.804], ["M9", 290.900, 161.804],
    ["M9", 329.780, 3.052], ["M9", 329.780, 5.052], ["M9", 329.780, 7.052],
    ["M9", 329.780, 9.052], ["M9", 329.780, 11.052], ["M9", 329.780, 13.052],
    ["M9", 329.780, 15.052], ["M9", 329.780, 17.052], ["M9", 329.780, 19.052],
    ["M9", 329.780, 38.740], ["M9", 329.780, 40.740], ["M9", 329.780, 42.740],
    ["M9", 329.780, 44.740], ["M9", 329.780, 46.740], ["M9", 329.780, 48.740],
    ["M9", 329.780, 50.740], ["M9", 329.780, 52.740], ["M9", 329.780, 54.740],
    ["M9", 329.780, 74.428], ["M9", 329.780, 76.428], ["M9", 329.780, 78.428],
    ["M9", 329.780, 80.428], ["M9", 329.780, 82.428], ["M9", 329.780, 84.428],
    ["M9", 329.780, 86.428], ["M9", 329.780, 88.428], ["M9", 329.780, 90.428],
    ["M9", 329.780, 110.116], ["M9", 329.780, 112.116], ["M9", 329.780, 114.116],
    ["M9", 329.780, 116.116], ["M9", 329.780, 118.116], ["M9", 329.780, 120.116],
    ["M9", 329.780, 122.116], ["M9", 329.780, 124.116], ["M9", 329.780, 126.116],
    ["M9", 329.780, 145.804], ["M9", 329.780, 147.804], ["M9", 329.780, 149.804],
    ["M9", 329.780, 151.804], ["M9", 329.780, 153.804], ["M9", 329.780, 155.804],
    ["M9", 329.780, 157.804], ["M9", 329.780, 159.804], ["M9", 329.780, 161.804],
]
sources.VSS = [
    ["M9", 60.860, 20.896], ["M9", 60.860, 22.896], ["M9", 60.860, 24.896],
    ["M9", 60.860, 26.896], ["M9", 60.860, 28.896], ["M9", 60.860, 30.896],
    ["M9", 60.860, 32.896], ["M9", 60.860, 34.896], ["M9", 60.860, 36.896],
    ["M9", 60.860, 56.584], ["M9", 60.860, 58.584], ["M9", 60.860, 60.584],
    ["M9", 60.860, 62.584], ["M9", 60.860, 64.584], ["M9", 60.860, 66.584],
    ["M9", 60.860, 68.584], ["M9", 60.860, 70.584], ["M9", 60.860, 72.584],
    ["M9", 60.860, 92.272], ["M9", 60.860, 94.272], ["M9", 60.860, 96.272],
    ["M9", 60.860, 98.272], ["M9", 60.860, 100.272], ["M9", 60.860, 102.272],
    ["M9", 60.860, 104.272], ["M9", 60.860, 106.272], ["M9", 60.860, 108.272],
    ["M9", 60.860, 127.960], ["M9", 60.860, 129.960], ["M9", 60.860, 131.960],
    ["M9", 60.860, 133.960], ["M9", 60.860, 135.960], ["M9", 60.860, 137.960],
    ["M9", 60.860, 139.960], ["M9", 60.860, 141.960], ["M9", 60.860, 143.960],
    ["M9", 60.860, 163.648], ["M9", 60.860, 165.648], ["M9", 60.860, 167.648],
    ["M9", 60.860, 169.648], ["M9", 60.860, 171.648], ["M9", 60.860, 173.648],
    ["M9", 60.860, 175.648], ["M9", 60.860, 177.648], ["M9", 60.860, 179.648],
    ["M9", 60.860, 199.336], ["M9", 60.860, 201.336], ["M9", 60.860, 203.336],
    ["M9", 60.860, 205.336], ["M9", 60.860, 207.336], ["M9", 60.860, 209.336],
    ["M9", 60.860, 211.336], ["M9", 60.860, 213.336], ["M9", 60.860, 215.336],
    ["M9", 60.860, 235.024], ["M9", 60.860, 237.024], ["M9", 60.860, 239.024],
    ["M9", 60.860, 241.024], ["M9", 60.860, 243.024], ["M9", 60.860, 245.024],
    ["M9", 60.860, 247.024], ["M9", 60.860, 249.024], ["M9", 60.860, 251.024],
    ["M9", 60.860, 270.712], ["M9", 60.860, 272.712], ["M9", 60.860, 274.712],
    ["M9", 60.860, 276.712], ["M9", 60.860, 278.712], ["M9", 60.860, 280.712],
    ["M9", 60.860, 282.712], ["M9", 60.860, 284.712], ["M9", 60.860, 286.712],
    ["M9", 60.860, 306.400], ["M9", 60.860, 308.400], ["M9", 60.860, 310.400],
    ["M9", 60.860, 312.400], ["M9", 60.860, 314.400], ["M9", 60.860, 316.400],
    ["M9", 60.860, 318.400], ["M9", 60.860, 320.400], ["M9", 60.860, 322.400],
    ["M9", 99.740, 20.896], ["M9", 99.740, 22.896], ["M9", 99.740, 24.896],
    ["M9", 99.740, 26.896], ["M9", 99.740, 28.896], ["M9", 99.740, 30.896],
    ["M9", 99.740, 32.896], ["M9", 99.740, 34.896], ["M9", 99.740, 36.896],
    ["M9", 99.740, 56.584], ["M9", 99.740, 58.584], ["M9", 99.740, 60.584],
    ["M9", 99.740, 62.584], ["M9", 99.740, 64.584], ["M9", 99.740, 66.584],
    ["M9", 99.740, 68.584], ["M9", 99.740, 70.584], ["M9", 99.740, 72.584],
    ["M9", 99.740, 92.272], ["M9", 99.740, 94.272], ["M9", 99.740, 96.272],
    ["M9", 99.740, 98.272], ["M9", 99.740, 100.272], ["M9", 99.740, 102.272],
    ["M9", 99.740, 104.272], ["M9", 99.740, 106.272], ["M9", 99.740, 108.272],
    ["M9", 99.740, 127.960], ["M9", 99.740, 129.960], ["M9", 99.740, 131.960],
    ["M9", 99.740, 133.960], ["M9", 99.740, 135.960], ["M9", 99.740, 137.960],
    ["M9", 99.740, 139.960], ["M9", 99.740, 141.960], ["M9", 99.740, 143.960],
    ["M9", 99.740, 163.648], ["M9", 99.740, 165.648], ["M9", 99.740, 167.648],
    ["M9", 99.740, 169.648], ["M9", 99.740, 171.648], ["M9", 99.740, 173.648],
    ["M9", 99.740, 175.648], ["M9", 99.740, 177.648], ["M9", 99.740, 179.648],
    ["M9", 99.740, 199.336], ["M9", 99.740, 201.336], ["M9", 99.740, 203.336],
    ["M9", 99.740, 205.336], ["M9", 99.740, 207.336], ["M9", 99.740, 209.336],
    ["M9", 99.740, 211.336], ["M9", 99.740, 213.336], ["M9", 99.740, 215.336],
    ["M9", 99.740, 235.024], ["M9", 99.740, 237.024], ["M9", 99.740, 239.024],
    ["M9", 99.740, 241.024], ["M9", 99.740, 243.024], ["M9", 99.740, 245.024],
    ["M9", 99.740, 247.024], ["M9", 99.740, 249.024], ["M9", 99.740, 251.024],
    ["M9", 99.740, 270.712], ["M9", 99.740, 272.712], ["M9", 99.740, 274.712],
    ["M9", 99.740, 276.712], ["M9", 99.740, 278.712], ["M9", 99.740, 280.712],
    ["M9", 99.740, 282.712], ["M9", 99.740, 284.712], ["M9", 99.740, 286.712],
    ["M9", 99.740, 306.400], ["M9", 99.740, 308.400], ["M9", 99.740, 310.400],
    ["M9", 99.740, 312.400], ["M9", 99.740, 314.400], ["M9", 99.740, 316.400],
    ["M9", 99.740, 318.400], ["M9", 99.740, 320.400], ["M9", 99.740, 322.400],
    ["M9", 145.100, 20.896], ["M9", 145.100, 22.896], ["M9", 145.100, 24.896],
    ["M9", 145.100, 26.896], ["M9", 145.100, 28.896], ["M9", 145.100, 30.896],
    ["M9", 145.100, 32.896], ["M9", 145.100, 34.896], ["M9", 145.100, 36.896],
    ["M9", 145.100, 56.584], ["M9", 145.100, 58.584], ["M9", 145.100, 60.584],
    ["M9", 145.100, 62.584], ["M9", 145.100, 64.584], ["M9", 145.100, 66.584],
    ["M9", 145.100, 68.584], ["M9", 145.100, 70.584], ["M9", 145.100, 72.584],
    ["M9", 145.100, 92.272], ["M9", 145.100, 94.272], ["M9", 145.100, 96.272],
    ["M9", 145.100, 98.272], ["M9", 145.100, 100.272], ["M9", 145.100, 102.272],
    ["M9", 145.100, 104.272], ["M9", 145.100, 106.272], ["M9", 145.100, 108.272],
    ["M9", 145.100, 127.960], ["M9", 145.100, 129.960], ["M9", 145.100, 131.960],
    ["M9", 145.100, 133.960], ["M9", 145.100, 135.960], ["M9", 145.100, 137.960],
    ["M9", 145.100, 139.960], ["M9", 145.100, 141.960], ["M9", 145.100, 143.960],
    ["M9", 145.100, 163.648], ["M9", 145.100, 165.648], ["M9", 145.100, 167.648],
    ["M9", 145.100, 169.648], ["M9", 145.100, 171.648], ["M9", 145.100, 173.648],
    ["M9", 145.100, 175.648], ["M9", 145.100, 177.648], ["M9", 145.100, 179.648],
    ["M9", 145.100, 199.336], ["M9", 145.100, 201.336], ["M9", 145.100, 203.336],
    ["M9", 145.100, 205.336], ["M9", 145.100, 207.336], ["M9", 145.100, 209.336],
    ["M9", 145.100, 211.336], ["M9", 145.100, 213.336], ["M9", 145.100, 215.336],
    ["M9", 145.100, 235.024], ["M9", 145.100, 237.024], ["M9", 145.100, 239.024],
    ["M9", 145.100, 241.024], ["M9", 145.100, 243.024], ["M9", 145.100, 245.024],
    ["M9", 145.100, 247.024], ["M9", 145.100, 249.024], ["M9", 145.100, 251.024],
    ["M9", 145.100, 270.712], ["M9", 145.100, 272.712], ["M9", 145.100, 274.712],
    ["M9", 145.100, 276.712], ["M9", 145.100, 278.712], ["M9", 145.100, 280.712],
    ["M9", 145.100, 282.712], ["M9", 145.100, 284.712], ["M9", 145.100, 286.712],
    ["M9", 145.100, 306.400], ["M9", 145.100, 308.400], ["M9", 145.100, 310.400],
    ["M9", 145.100, 312.400], ["M9", 145.100, 314.400], ["M9", 145.100, 316.400],
    ["M9", 145.100, 318.400], ["M9", 145.100, 320.400], ["M9", 145.100, 322.400],
    ["M9", 183.980, 20.896], ["M9", 183.980, 22.896], ["M9", 183.980, 24.896],
    ["M9", 183.980, 26.896], ["M9", 183.980, 28.896], ["M9", 183.980, 30.896],
    ["M9", 183.980, 32.896], ["M9", 183.980, 34.896], ["M9", 183.980, 36.896],
    ["M9", 183.980, 56.584], ["M9", 183.980, 58.584], ["M9", 183.980, 60.584],
    ["M9", 183.980, 62.584], ["M9", 183.980, 64.584], ["M9", 183.980, 66.584],
    ["M9", 183.980, 68.584], ["M9", 183.980, 70.584], ["M9", 183.980, 72.584],
    ["M9", 183.980, 92.272], ["M9", 183.980, 94.272], ["M9", 183.980, 96.272],
    ["M9", 183.980, 98.272], ["M9", 183.980, 100.272], ["M9", 183.980, 102.272],
    ["M9", 183.980, 104.272], ["M9", 183.980, 106.272], ["M9", 183.980, 108.272],
    ["M9", 183.980, 127.960], ["M9", 183.980, 129.960], ["M9", 183.980, 131.960],
    ["M9", 183.980, 133.960], ["M9", 183.980, 135.960], ["M9", 183.980, 137.960],
    ["M9", 183.980, 139.960], ["M9", 183.980, 141.960], ["M9", 183.980, 143.960],
    ["M9", 229.340, 20.896], ["M9", 229.340, 22.896], ["M9", 229.340, 24.896],
    ["M9", 229.340, 26.896], ["M9", 229.340, 28.896], ["M9", 229.340, 30.896],
    ["M9", 229.340, 32.896], ["M9", 229.340, 34.896], ["M9", 229.340, 36.896],
    ["M9", 229.340, 56.584], ["M9", 229.340, 58.584], ["M9", 229.340, 60.584],
    ["M9", 229.340, 62.584], ["M9", 229.340, 64.584], ["M9", 229.340, 66.584],
    ["M9", 229.340, 68.584], ["M9", 229.340, 70.584], ["M9", 229.340, 72.584],
    ["M9", 229.340, 92.272], ["M9", 229.340, 94.272], ["M9", 229.340, 96.272],
    ["M9", 229.340, 98.272], ["M9", 229.340, 100.272], ["M9", 229.340, 102.272],
    ["M9", 229.340, 104.272], ["M9", 229.340, 106.272], ["M9", 229.340, 108.272],
    ["M9", 229.340, 127.960], ["M9", 229.340, 129.960], ["M9", 229.340, 131.960],
    ["M9", 229.340, 133.960], ["M9", 229.340, 135.960], ["M9", 229.340, 137.960],
    ["M9", 229.340, 139.960], ["M9", 229.340, 141.960], ["M9", 229.340, 143.960],
    ["M9", 268.220, 20.896], ["M9", 268.220, 22.896], ["M9", 268.220, 24.896],
    ["M9", 268.220, 26.896], ["M9", 268.220, 28.896], ["M9", 268.220, 30.896],
    ["M9", 268.220, 32.896], ["M9", 268.220, 34.896], ["M9", 268.220, 36.896],
    ["M9", 268.220, 56.584], ["M9", 268.220, 58.584], ["M9", 268.220, 60.584],
    ["M9", 268.220, 62.584], ["M9", 268.220, 64.584], ["M9", 268.220, 66.584],
    ["M9", 268.220, 68.584], ["M9", 268.220, 70.584], ["M9", 268.220, 72.584],
    ["M9", 268.220, 92.272], ["M9", 268.220, 94.272], ["M9", 268.220, 96.272],
    ["M9", 268.220, 98.272], ["M9", 268.220, 100.272], ["M9", 268.220, 102.272],
    ["M9", 268.220, 104.272], ["M9", 268.220, 106.272], ["M9", 268.220, 108.272],
    ["M9", 268.220, 127.960], ["M9", 268.220, 129.960], ["M9", 268.220, 131.960],
    ["M9", 268.220, 133.960], ["M9", 268.220, 135.960], ["M9", 268.220, 137.960],
    ["M9", 268.220, 139.960], ["M9", 268.220, 141.960], ["M9", 268.220, 143.960],
    ["M9", 307.100, 20.896], ["M9", 307.100, 22.896], ["M9", 307.100, 24.896],
    ["M9", 307.100, 26.896], ["M9", 307.100, 28.896], ["M9", 307.100, 30.896],
    ["M9", 307.100, 32.896], ["M9", 307.100, 34.896], ["M9", 307.100, 36.896],
    ["M9", 307.100, 56.584], ["M9", 307.100, 58.584], ["M9", 307.100, 60.584],
    ["M9", 307.100, 62.584], ["M9", 307.100, 64.584], ["M9", 307.100, 66.584],
    ["M9", 307.100, 68.584], ["M9", 307.100, 70.584], ["M9", 307.100, 72.584],
    ["M9", 307.100, 92.272], ["M9", 307.100, 94.272], ["M9", 307.100, 96.272],
    ["M9", 307.100, 98.272], ["M9", 307.100, 100.272], ["M9", 307.100, 102.272],
    ["M9", 307.100, 104.272], ["M9", 307.100, 106.272], ["M9", 307.100, 108.272],
    ["M9", 307.100, 127.960], ["M9", 307.100, 129.960], ["M9", 307.100, 131.960],
    ["M9", 307.100, 133.960], ["M9", 307.100, 135.960], ["M9", 307.100, 137.960],
    ["M9", 307.100, 139.960], ["M9", 307.100, 141.960], ["M9", 307.100, 143.960],
]

# Outputs that the specification fixes: every burst is one aligned 64-byte
# line of two 32-byte INCR beats with every byte written, and response flit
# bits [63:50] are zero.
[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
    "axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst",
    "axi_wstrb",
    "plane_rsp_flit[50]", "plane_rsp_flit[51]", "plane_rsp_flit[52]", "plane_rsp_flit[53]", "plane_rsp_flit[54]", "plane_rsp_flit[55]",
    "plane_rsp_flit[56]", "plane_rsp_flit[57]", "plane_rsp_flit[58]", "plane_rsp_flit[59]", "plane_rsp_flit[60]", "plane_rsp_flit[61]",
    "plane_rsp_flit[62]", "plane_rsp_flit[63]", "plane_rsp_flit[114]", "plane_rsp_flit[115]", "plane_rsp_flit[116]", "plane_rsp_flit[117]",
    "plane_rsp_flit[118]", "plane_rsp_flit[119]", "plane_rsp_flit[120]", "plane_rsp_flit[121]", "plane_rsp_flit[122]", "plane_rsp_flit[123]",
    "plane_rsp_flit[124]", "plane_rsp_flit[125]", "plane_rsp_flit[126]", "plane_rsp_flit[127]", "plane_rsp_flit[178]", "plane_rsp_flit[179]",
    "plane_rsp_flit[180]", "plane_rsp_flit[181]", "plane_rsp_flit[182]", "plane_rsp_flit[183]", "plane_rsp_flit[184]", "plane_rsp_flit[185]",
    "plane_rsp_flit[186]", "plane_rsp_flit[187]", "plane_rsp_flit[188]", "plane_rsp_flit[189]", "plane_rsp_flit[190]", "plane_rsp_flit[191]",
    "plane_rsp_flit[242]", "plane_rsp_flit[243]", "plane_rsp_flit[244]", "plane_rsp_flit[245]", "plane_rsp_flit[246]", "plane_rsp_flit[247]",
    "plane_rsp_flit[248]", "plane_rsp_flit[249]", "plane_rsp_flit[250]", "plane_rsp_flit[251]", "plane_rsp_flit[252]", "plane_rsp_flit[253]",
    "plane_rsp_flit[254]", "plane_rsp_flit[255]", "plane_rsp_flit[306]", "plane_rsp_flit[307]", "plane_rsp_flit[308]", "plane_rsp_flit[309]",
    "plane_rsp_flit[310]", "plane_rsp_flit[311]", "plane_rsp_flit[312]", "plane_rsp_flit[313]", "plane_rsp_flit[314]", "plane_rsp_flit[315]",
    "plane_rsp_flit[316]", "plane_rsp_flit[317]", "plane_rsp_flit[318]", "plane_rsp_flit[319]", "plane_rsp_flit[370]", "plane_rsp_flit[371]",
    "plane_rsp_flit[372]", "plane_rsp_flit[373]", "plane_rsp_flit[374]", "plane_rsp_flit[375]", "plane_rsp_flit[376]", "plane_rsp_flit[377]",
    "plane_rsp_flit[378]", "plane_rsp_flit[379]", "plane_rsp_flit[380]", "plane_rsp_flit[381]", "plane_rsp_flit[382]", "plane_rsp_flit[383]",
    "plane_rsp_flit[434]", "plane_rsp_flit[435]", "plane_rsp_flit[436]", "plane_rsp_flit[437]", "plane_rsp_flit[438]", "plane_rsp_flit[439]",
    "plane_rsp_flit[440]", "plane_rsp_flit[441]", "plane_rsp_flit[442]", "plane_rsp_flit[443]", "plane_rsp_flit[444]", "plane_rsp_flit[445]",
    "plane_rsp_flit[446]", "plane_rsp_flit[447]", "plane_rsp_flit[498]", "plane_rsp_flit[499]", "plane_rsp_flit[500]", "plane_rsp_flit[501]",
    "plane_rsp_flit[502]", "plane_rsp_flit[503]", "plane_rsp_flit[504]", "plane_rsp_flit[505]", "plane_rsp_flit[506]", "plane_rsp_flit[507]",
    "plane_rsp_flit[508]", "plane_rsp_flit[509]", "plane_rsp_flit[510]", "plane_rsp_flit[511]",
]
reason = "fixed by the specification: aligned two-beat INCR bursts of whole lines, and the zero bits of the response flit"

# Inputs that the specification leaves unread: request flit bits [127:122]
# are reserved, and bit 0 of a response code only tells OKAY from EXOKAY or
# SLVERR from DECERR, which the block treats alike.
[[allow]]
what = "unread_input"
names = [
    "axi_bresp[0]", "axi_rresp[0]",
    "plane_req_flit[122]", "plane_req_flit[123]", "plane_req_flit[124]", "plane_req_flit[125]", "plane_req_flit[126]", "plane_req_flit[127]",
    "plane_req_flit[250]", "plane_req_flit[251]", "plane_req_flit[252]", "plane_req_flit[253]", "plane_req_flit[254]", "plane_req_flit[255]",
    "plane_req_flit[378]", "plane_req_flit[379]", "plane_req_flit[380]", "plane_req_flit[381]", "plane_req_flit[382]", "plane_req_flit[383]",
    "plane_req_flit[506]", "plane_req_flit[507]", "plane_req_flit[508]", "plane_req_flit[509]", "plane_req_flit[510]", "plane_req_flit[511]",
    "plane_req_flit[634]", "plane_req_flit[635]", "plane_req_flit[636]", "plane_req_flit[637]", "plane_req_flit[638]", "plane_req_flit[639]",
    "plane_req_flit[762]", "plane_req_flit[763]", "plane_req_flit[764]", "plane_req_flit[765]", "plane_req_flit[766]", "plane_req_flit[767]",
    "plane_req_flit[890]", "plane_req_flit[891]", "plane_req_flit[892]", "plane_req_flit[893]", "plane_req_flit[894]", "plane_req_flit[895]",
    "plane_req_flit[1018]", "plane_req_flit[1019]", "plane_req_flit[1020]", "plane_req_flit[1021]", "plane_req_flit[1022]", "plane_req_flit[1023]",
]
reason = "reserved request flit bits, and the bit of a response code that no outcome depends on"
