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

# Supply bumps on the M9 straps, an array of each rail derived from the
# partitions' middles, each bump feeding its strap at nine points under its
# 16 um pad. The sources lists are generated: make asu_top-bump-sources
# writes them from the routed top (flow/scripts/top_bumps.tcl and
# flow/scripts/bump_sources.py).
[power]
# Each partition draws the power of its own sign-off run on the workload,
# named here so that the figure holds whichever of its GDS files was judged.
macro_mw.asu_bank = 34.19
macro_mw.asu_ingress = 14.56
sources.VDD = [
    ["M9", 12.260, 2.800], ["M9", 12.260, 4.800], ["M9", 12.260, 6.800],
    ["M9", 12.260, 8.800], ["M9", 12.260, 10.800], ["M9", 12.260, 12.800],
    ["M9", 12.260, 14.800], ["M9", 12.260, 16.800], ["M9", 12.260, 18.800],
    ["M9", 12.260, 46.000], ["M9", 12.260, 48.000], ["M9", 12.260, 50.000],
    ["M9", 12.260, 52.000], ["M9", 12.260, 54.000], ["M9", 12.260, 56.000],
    ["M9", 12.260, 58.000], ["M9", 12.260, 60.000], ["M9", 12.260, 62.000],
    ["M9", 12.260, 89.200], ["M9", 12.260, 91.200], ["M9", 12.260, 93.200],
    ["M9", 12.260, 95.200], ["M9", 12.260, 97.200], ["M9", 12.260, 99.200],
    ["M9", 12.260, 101.200], ["M9", 12.260, 103.200], ["M9", 12.260, 105.200],
    ["M9", 12.260, 132.400], ["M9", 12.260, 134.400], ["M9", 12.260, 136.400],
    ["M9", 12.260, 138.400], ["M9", 12.260, 140.400], ["M9", 12.260, 142.400],
    ["M9", 12.260, 144.400], ["M9", 12.260, 146.400], ["M9", 12.260, 148.400],
    ["M9", 12.260, 175.600], ["M9", 12.260, 177.600], ["M9", 12.260, 179.600],
    ["M9", 12.260, 181.600], ["M9", 12.260, 183.600], ["M9", 12.260, 185.600],
    ["M9", 12.260, 187.600], ["M9", 12.260, 189.600], ["M9", 12.260, 191.600],
    ["M9", 12.260, 218.800], ["M9", 12.260, 220.800], ["M9", 12.260, 222.800],
    ["M9", 12.260, 224.800], ["M9", 12.260, 226.800], ["M9", 12.260, 228.800],
    ["M9", 12.260, 230.800], ["M9", 12.260, 232.800], ["M9", 12.260, 234.800],
    ["M9", 12.260, 262.000], ["M9", 12.260, 264.000], ["M9", 12.260, 266.000],
    ["M9", 12.260, 268.000], ["M9", 12.260, 270.000], ["M9", 12.260, 272.000],
    ["M9", 12.260, 274.000], ["M9", 12.260, 276.000], ["M9", 12.260, 278.000],
    ["M9", 12.260, 305.200], ["M9", 12.260, 307.200], ["M9", 12.260, 309.200],
    ["M9", 12.260, 311.200], ["M9", 12.260, 313.200], ["M9", 12.260, 315.200],
    ["M9", 12.260, 317.200], ["M9", 12.260, 319.200], ["M9", 12.260, 321.200],
    ["M9", 12.260, 348.400], ["M9", 12.260, 350.400], ["M9", 12.260, 352.400],
    ["M9", 12.260, 354.400], ["M9", 12.260, 356.400], ["M9", 12.260, 358.400],
    ["M9", 12.260, 360.400], ["M9", 12.260, 362.400], ["M9", 12.260, 364.400],
    ["M9", 12.260, 391.600], ["M9", 12.260, 393.600], ["M9", 12.260, 395.600],
    ["M9", 12.260, 397.600], ["M9", 12.260, 399.600], ["M9", 12.260, 401.600],
    ["M9", 12.260, 403.600], ["M9", 12.260, 405.600], ["M9", 12.260, 407.600],
    ["M9", 12.260, 434.800], ["M9", 12.260, 436.800], ["M9", 12.260, 438.800],
    ["M9", 12.260, 440.800], ["M9", 12.260, 442.800], ["M9", 12.260, 444.800],
    ["M9", 12.260, 446.800], ["M9", 12.260, 448.800], ["M9", 12.260, 450.800],
    ["M9", 51.140, 2.800], ["M9", 51.140, 4.800], ["M9", 51.140, 6.800],
    ["M9", 51.140, 8.800], ["M9", 51.140, 10.800], ["M9", 51.140, 12.800],
    ["M9", 51.140, 14.800], ["M9", 51.140, 16.800], ["M9", 51.140, 18.800],
    ["M9", 51.140, 46.000], ["M9", 51.140, 48.000], ["M9", 51.140, 50.000],
    ["M9", 51.140, 52.000], ["M9", 51.140, 54.000], ["M9", 51.140, 56.000],
    ["M9", 51.140, 58.000], ["M9", 51.140, 60.000], ["M9", 51.140, 62.000],
    ["M9", 51.140, 89.200], ["M9", 51.140, 91.200], ["M9", 51.140, 93.200],
    ["M9", 51.140, 95.200], ["M9", 51.140, 97.200], ["M9", 51.140, 99.200],
    ["M9", 51.140, 101.200], ["M9", 51.140, 103.200], ["M9", 51.140, 105.200],
    ["M9", 51.140, 132.400], ["M9", 51.140, 134.400], ["M9", 51.140, 136.400],
    ["M9", 51.140, 138.400], ["M9", 51.140, 140.400], ["M9", 51.140, 142.400],
    ["M9", 51.140, 144.400], ["M9", 51.140, 146.400], ["M9", 51.140, 148.400],
    ["M9", 51.140, 175.600], ["M9", 51.140, 177.600], ["M9", 51.140, 179.600],
    ["M9", 51.140, 181.600], ["M9", 51.140, 183.600], ["M9", 51.140, 185.600],
    ["M9", 51.140, 187.600], ["M9", 51.140, 189.600], ["M9", 51.140, 191.600],
    ["M9", 51.140, 218.800], ["M9", 51.140, 220.800], ["M9", 51.140, 222.800],
    ["M9", 51.140, 224.800], ["M9", 51.140, 226.800], ["M9", 51.140, 228.800],
    ["M9", 51.140, 230.800], ["M9", 51.140, 232.800], ["M9", 51.140, 234.800],
    ["M9", 51.140, 262.000], ["M9", 51.140, 264.000], ["M9", 51.140, 266.000],
    ["M9", 51.140, 268.000], ["M9", 51.140, 270.000], ["M9", 51.140, 272.000],
    ["M9", 51.140, 274.000], ["M9", 51.140, 276.000], ["M9", 51.140, 278.000],
    ["M9", 51.140, 305.200], ["M9", 51.140, 307.200], ["M9", 51.140, 309.200],
    ["M9", 51.140, 311.200], ["M9", 51.140, 313.200], ["M9", 51.140, 315.200],
    ["M9", 51.140, 317.200], ["M9", 51.140, 319.200], ["M9", 51.140, 321.200],
    ["M9", 51.140, 348.400], ["M9", 51.140, 350.400], ["M9", 51.140, 352.400],
    ["M9", 51.140, 354.400], ["M9", 51.140, 356.400], ["M9", 51.140, 358.400],
    ["M9", 51.140, 360.400], ["M9", 51.140, 362.400], ["M9", 51.140, 364.400],
    ["M9", 51.140, 391.600], ["M9", 51.140, 393.600], ["M9", 51.140, 395.600],
    ["M9", 51.140, 397.600], ["M9", 51.140, 399.600], ["M9", 51.140, 401.600],
    ["M9", 51.140, 403.600], ["M9", 51.140, 405.600], ["M9", 51.140, 407.600],
    ["M9", 51.140, 434.800], ["M9", 51.140, 436.800], ["M9", 51.140, 438.800],
    ["M9", 51.140, 440.800], ["M9", 51.140, 442.800], ["M9", 51.140, 444.800],
    ["M9", 51.140, 446.800], ["M9", 51.140, 448.800], ["M9", 51.140, 450.800],
    ["M9", 96.500, 2.800], ["M9", 96.500, 4.800], ["M9", 96.500, 6.800],
    ["M9", 96.500, 8.800], ["M9", 96.500, 10.800], ["M9", 96.500, 12.800],
    ["M9", 96.500, 14.800], ["M9", 96.500, 16.800], ["M9", 96.500, 18.800],
    ["M9", 96.500, 46.000], ["M9", 96.500, 48.000], ["M9", 96.500, 50.000],
    ["M9", 96.500, 52.000], ["M9", 96.500, 54.000], ["M9", 96.500, 56.000],
    ["M9", 96.500, 58.000], ["M9", 96.500, 60.000], ["M9", 96.500, 62.000],
    ["M9", 96.500, 89.200], ["M9", 96.500, 91.200], ["M9", 96.500, 93.200],
    ["M9", 96.500, 95.200], ["M9", 96.500, 97.200], ["M9", 96.500, 99.200],
    ["M9", 96.500, 101.200], ["M9", 96.500, 103.200], ["M9", 96.500, 105.200],
    ["M9", 96.500, 132.400], ["M9", 96.500, 134.400], ["M9", 96.500, 136.400],
    ["M9", 96.500, 138.400], ["M9", 96.500, 140.400], ["M9", 96.500, 142.400],
    ["M9", 96.500, 144.400], ["M9", 96.500, 146.400], ["M9", 96.500, 148.400],
    ["M9", 96.500, 175.600], ["M9", 96.500, 177.600], ["M9", 96.500, 179.600],
    ["M9", 96.500, 181.600], ["M9", 96.500, 183.600], ["M9", 96.500, 185.600],
    ["M9", 96.500, 187.600], ["M9", 96.500, 189.600], ["M9", 96.500, 191.600],
    ["M9", 96.500, 218.800], ["M9", 96.500, 220.800], ["M9", 96.500, 222.800],
    ["M9", 96.500, 224.800], ["M9", 96.500, 226.800], ["M9", 96.500, 228.800],
    ["M9", 96.500, 230.800], ["M9", 96.500, 232.800], ["M9", 96.500, 234.800],
    ["M9", 96.500, 262.000], ["M9", 96.500, 264.000], ["M9", 96.500, 266.000],
    ["M9", 96.500, 268.000], ["M9", 96.500, 270.000], ["M9", 96.500, 272.000],
    ["M9", 96.500, 274.000], ["M9", 96.500, 276.000], ["M9", 96.500, 278.000],
    ["M9", 96.500, 305.200], ["M9", 96.500, 307.200], ["M9", 96.500, 309.200],
    ["M9", 96.500, 311.200], ["M9", 96.500, 313.200], ["M9", 96.500, 315.200],
    ["M9", 96.500, 317.200], ["M9", 96.500, 319.200], ["M9", 96.500, 321.200],
    ["M9", 96.500, 348.400], ["M9", 96.500, 350.400], ["M9", 96.500, 352.400],
    ["M9", 96.500, 354.400], ["M9", 96.500, 356.400], ["M9", 96.500, 358.400],
    ["M9", 96.500, 360.400], ["M9", 96.500, 362.400], ["M9", 96.500, 364.400],
    ["M9", 96.500, 391.600], ["M9", 96.500, 393.600], ["M9", 96.500, 395.600],
    ["M9", 96.500, 397.600], ["M9", 96.500, 399.600], ["M9", 96.500, 401.600],
    ["M9", 96.500, 403.600], ["M9", 96.500, 405.600], ["M9", 96.500, 407.600],
    ["M9", 96.500, 434.800], ["M9", 96.500, 436.800], ["M9", 96.500, 438.800],
    ["M9", 96.500, 440.800], ["M9", 96.500, 442.800], ["M9", 96.500, 444.800],
    ["M9", 96.500, 446.800], ["M9", 96.500, 448.800], ["M9", 96.500, 450.800],
    ["M9", 141.860, 2.800], ["M9", 141.860, 4.800], ["M9", 141.860, 6.800],
    ["M9", 141.860, 8.800], ["M9", 141.860, 10.800], ["M9", 141.860, 12.800],
    ["M9", 141.860, 14.800], ["M9", 141.860, 16.800], ["M9", 141.860, 18.800],
    ["M9", 141.860, 46.000], ["M9", 141.860, 48.000], ["M9", 141.860, 50.000],
    ["M9", 141.860, 52.000], ["M9", 141.860, 54.000], ["M9", 141.860, 56.000],
    ["M9", 141.860, 58.000], ["M9", 141.860, 60.000], ["M9", 141.860, 62.000],
    ["M9", 141.860, 89.200], ["M9", 141.860, 91.200], ["M9", 141.860, 93.200],
    ["M9", 141.860, 95.200], ["M9", 141.860, 97.200], ["M9", 141.860, 99.200],
    ["M9", 141.860, 101.200], ["M9", 141.860, 103.200], ["M9", 141.860, 105.200],
    ["M9", 141.860, 132.400], ["M9", 141.860, 134.400], ["M9", 141.860, 136.400],
    ["M9", 141.860, 138.400], ["M9", 141.860, 140.400], ["M9", 141.860, 142.400],
    ["M9", 141.860, 144.400], ["M9", 141.860, 146.400], ["M9", 141.860, 148.400],
    ["M9", 141.860, 175.600], ["M9", 141.860, 177.600], ["M9", 141.860, 179.600],
    ["M9", 141.860, 181.600], ["M9", 141.860, 183.600], ["M9", 141.860, 185.600],
    ["M9", 141.860, 187.600], ["M9", 141.860, 189.600], ["M9", 141.860, 191.600],
    ["M9", 141.860, 218.800], ["M9", 141.860, 220.800], ["M9", 141.860, 222.800],
    ["M9", 141.860, 224.800], ["M9", 141.860, 226.800], ["M9", 141.860, 228.800],
    ["M9", 141.860, 230.800], ["M9", 141.860, 232.800], ["M9", 141.860, 234.800],
    ["M9", 141.860, 262.000], ["M9", 141.860, 264.000], ["M9", 141.860, 266.000],
    ["M9", 141.860, 268.000], ["M9", 141.860, 270.000], ["M9", 141.860, 272.000],
    ["M9", 141.860, 274.000], ["M9", 141.860, 276.000], ["M9", 141.860, 278.000],
    ["M9", 141.860, 305.200], ["M9", 141.860, 307.200], ["M9", 141.860, 309.200],
    ["M9", 141.860, 311.200], ["M9", 141.860, 313.200], ["M9", 141.860, 315.200],
    ["M9", 141.860, 317.200], ["M9", 141.860, 319.200], ["M9", 141.860, 321.200],
    ["M9", 141.860, 348.400], ["M9", 141.860, 350.400], ["M9", 141.860, 352.400],
    ["M9", 141.860, 354.400], ["M9", 141.860, 356.400], ["M9", 141.860, 358.400],
    ["M9", 141.860, 360.400], ["M9", 141.860, 362.400], ["M9", 141.860, 364.400],
    ["M9", 141.860, 391.600], ["M9", 141.860, 393.600], ["M9", 141.860, 395.600],
    ["M9", 141.860, 397.600], ["M9", 141.860, 399.600], ["M9", 141.860, 401.600],
    ["M9", 141.860, 403.600], ["M9", 141.860, 405.600], ["M9", 141.860, 407.600],
    ["M9", 141.860, 434.800], ["M9", 141.860, 436.800], ["M9", 141.860, 438.800],
    ["M9", 141.860, 440.800], ["M9", 141.860, 442.800], ["M9", 141.860, 444.800],
    ["M9", 141.860, 446.800], ["M9", 141.860, 448.800], ["M9", 141.860, 450.800],
    ["M9", 180.740, 2.800], ["M9", 180.740, 4.800], ["M9", 180.740, 6.800],
    ["M9", 180.740, 8.800], ["M9", 180.740, 10.800], ["M9", 180.740, 12.800],
    ["M9", 180.740, 14.800], ["M9", 180.740, 16.800], ["M9", 180.740, 18.800],
    ["M9", 180.740, 46.000], ["M9", 180.740, 48.000], ["M9", 180.740, 50.000],
    ["M9", 180.740, 52.000], ["M9", 180.740, 54.000], ["M9", 180.740, 56.000],
    ["M9", 180.740, 58.000], ["M9", 180.740, 60.000], ["M9", 180.740, 62.000],
    ["M9", 180.740, 89.200], ["M9", 180.740, 91.200], ["M9", 180.740, 93.200],
    ["M9", 180.740, 95.200], ["M9", 180.740, 97.200], ["M9", 180.740, 99.200],
    ["M9", 180.740, 101.200], ["M9", 180.740, 103.200], ["M9", 180.740, 105.200],
    ["M9", 180.740, 132.400], ["M9", 180.740, 134.400], ["M9", 180.740, 136.400],
    ["M9", 180.740, 138.400], ["M9", 180.740, 140.400], ["M9", 180.740, 142.400],
    ["M9", 180.740, 144.400], ["M9", 180.740, 146.400], ["M9", 180.740, 148.400],
    ["M9", 180.740, 175.600], ["M9", 180.740, 177.600], ["M9", 180.740, 179.600],
    ["M9", 180.740, 181.600], ["M9", 180.740, 183.600], ["M9", 180.740, 185.600],
    ["M9", 180.740, 187.600], ["M9", 180.740, 189.600], ["M9", 180.740, 191.600],
    ["M9", 180.740, 218.800], ["M9", 180.740, 220.800], ["M9", 180.740, 222.800],
    ["M9", 180.740, 224.800], ["M9", 180.740, 226.800], ["M9", 180.740, 228.800],
    ["M9", 180.740, 230.800], ["M9", 180.740, 232.800], ["M9", 180.740, 234.800],
    ["M9", 226.100, 2.800], ["M9", 226.100, 4.800], ["M9", 226.100, 6.800],
    ["M9", 226.100, 8.800], ["M9", 226.100, 10.800], ["M9", 226.100, 12.800],
    ["M9", 226.100, 14.800], ["M9", 226.100, 16.800], ["M9", 226.100, 18.800],
    ["M9", 226.100, 46.000], ["M9", 226.100, 48.000], ["M9", 226.100, 50.000],
    ["M9", 226.100, 52.000], ["M9", 226.100, 54.000], ["M9", 226.100, 56.000],
    ["M9", 226.100, 58.000], ["M9", 226.100, 60.000], ["M9", 226.100, 62.000],
    ["M9", 226.100, 89.200], ["M9", 226.100, 91.200], ["M9", 226.100, 93.200],
    ["M9", 226.100, 95.200], ["M9", 226.100, 97.200], ["M9", 226.100, 99.200],
    ["M9", 226.100, 101.200], ["M9", 226.100, 103.200], ["M9", 226.100, 105.200],
    ["M9", 226.100, 132.400], ["M9", 226.100, 134.400], ["M9", 226.100, 136.400],
    ["M9", 226.100, 138.400], ["M9", 226.100, 140.400], ["M9", 226.100, 142.400],
    ["M9", 226.100, 144.400], ["M9", 226.100, 146.400], ["M9", 226.100, 148.400],
    ["M9", 226.100, 175.600], ["M9", 226.100, 177.600], ["M9", 226.100, 179.600],
    ["M9", 226.100, 181.600], ["M9", 226.100, 183.600], ["M9", 226.100, 185.600],
    ["M9", 226.100, 187.600], ["M9", 226.100, 189.600], ["M9", 226.100, 191.600],
    ["M9", 226.100, 218.800], ["M9", 226.100, 220.800], ["M9", 226.100, 222.800],
    ["M9", 226.100, 224.800], ["M9", 226.100, 226.800], ["M9", 226.100, 228.800],
    ["M9", 226.100, 230.800], ["M9", 226.100, 232.800], ["M9", 226.100, 234.800],
    ["M9", 271.460, 2.800], ["M9", 271.460, 4.800], ["M9", 271.460, 6.800],
    ["M9", 271.460, 8.800], ["M9", 271.460, 10.800], ["M9", 271.460, 12.800],
    ["M9", 271.460, 14.800], ["M9", 271.460, 16.800], ["M9", 271.460, 18.800],
    ["M9", 271.460, 46.000], ["M9", 271.460, 48.000], ["M9", 271.460, 50.000],
    ["M9", 271.460, 52.000], ["M9", 271.460, 54.000], ["M9", 271.460, 56.000],
    ["M9", 271.460, 58.000], ["M9", 271.460, 60.000], ["M9", 271.460, 62.000],
    ["M9", 271.460, 89.200], ["M9", 271.460, 91.200], ["M9", 271.460, 93.200],
    ["M9", 271.460, 95.200], ["M9", 271.460, 97.200], ["M9", 271.460, 99.200],
    ["M9", 271.460, 101.200], ["M9", 271.460, 103.200], ["M9", 271.460, 105.200],
    ["M9", 271.460, 132.400], ["M9", 271.460, 134.400], ["M9", 271.460, 136.400],
    ["M9", 271.460, 138.400], ["M9", 271.460, 140.400], ["M9", 271.460, 142.400],
    ["M9", 271.460, 144.400], ["M9", 271.460, 146.400], ["M9", 271.460, 148.400],
    ["M9", 271.460, 175.600], ["M9", 271.460, 177.600], ["M9", 271.460, 179.600],
    ["M9", 271.460, 181.600], ["M9", 271.460, 183.600], ["M9", 271.460, 185.600],
    ["M9", 271.460, 187.600], ["M9", 271.460, 189.600], ["M9", 271.460, 191.600],
    ["M9", 271.460, 218.800], ["M9", 271.460, 220.800], ["M9", 271.460, 222.800],
    ["M9", 271.460, 224.800], ["M9", 271.460, 226.800], ["M9", 271.460, 228.800],
    ["M9", 271.460, 230.800], ["M9", 271.460, 232.800], ["M9", 271.460, 234.800],
    ["M9", 310.340, 2.800], ["M9", 310.340, 4.800], ["M9", 310.340, 6.800],
    ["M9", 310.340, 8.800], ["M9", 310.340, 10.800], ["M9", 310.340, 12.800],
    ["M9", 310.340, 14.800], ["M9", 310.340, 16.800], ["M9", 310.340, 18.800],
    ["M9", 310.340, 46.000], ["M9", 310.340, 48.000], ["M9", 310.340, 50.000],
    ["M9", 310.340, 52.000], ["M9", 310.340, 54.000], ["M9", 310.340, 56.000],
    ["M9", 310.340, 58.000], ["M9", 310.340, 60.000], ["M9", 310.340, 62.000],
    ["M9", 310.340, 89.200], ["M9", 310.340, 91.200], ["M9", 310.340, 93.200],
    ["M9", 310.340, 95.200], ["M9", 310.340, 97.200], ["M9", 310.340, 99.200],
    ["M9", 310.340, 101.200], ["M9", 310.340, 103.200], ["M9", 310.340, 105.200],
    ["M9", 310.340, 132.400], ["M9", 310.340, 134.400], ["M9", 310.340, 136.400],
    ["M9", 310.340, 138.400], ["M9", 310.340, 140.400], ["M9", 310.340, 142.400],
    ["M9", 310.340, 144.400], ["M9", 310.340, 146.400], ["M9", 310.340, 148.400],
    ["M9", 310.340, 175.600], ["M9", 310.340, 177.600], ["M9", 310.340, 179.600],
    ["M9", 310.340, 181.600], ["M9", 310.340, 183.600], ["M9", 310.340, 185.600],
    ["M9", 310.340, 187.600], ["M9", 310.340, 189.600], ["M9", 310.340, 191.600],
    ["M9", 310.340, 218.800], ["M9", 310.340, 220.800], ["M9", 310.340, 222.800],
    ["M9", 310.340, 224.800], ["M9", 310.340, 226.800], ["M9", 310.340, 228.800],
    ["M9", 310.340, 230.800], ["M9", 310.340, 232.800], ["M9", 310.340, 234.800],
]
sources.VSS = [
    ["M9", 34.940, 24.400], ["M9", 34.940, 26.400], ["M9", 34.940, 28.400],
    ["M9", 34.940, 30.400], ["M9", 34.940, 32.400], ["M9", 34.940, 34.400],
    ["M9", 34.940, 36.400], ["M9", 34.940, 38.400], ["M9", 34.940, 40.400],
    ["M9", 34.940, 67.600], ["M9", 34.940, 69.600], ["M9", 34.940, 71.600],
    ["M9", 34.940, 73.600], ["M9", 34.940, 75.600], ["M9", 34.940, 77.600],
    ["M9", 34.940, 79.600], ["M9", 34.940, 81.600], ["M9", 34.940, 83.600],
    ["M9", 34.940, 110.800], ["M9", 34.940, 112.800], ["M9", 34.940, 114.800],
    ["M9", 34.940, 116.800], ["M9", 34.940, 118.800], ["M9", 34.940, 120.800],
    ["M9", 34.940, 122.800], ["M9", 34.940, 124.800], ["M9", 34.940, 126.800],
    ["M9", 34.940, 154.000], ["M9", 34.940, 156.000], ["M9", 34.940, 158.000],
    ["M9", 34.940, 160.000], ["M9", 34.940, 162.000], ["M9", 34.940, 164.000],
    ["M9", 34.940, 166.000], ["M9", 34.940, 168.000], ["M9", 34.940, 170.000],
    ["M9", 34.940, 197.200], ["M9", 34.940, 199.200], ["M9", 34.940, 201.200],
    ["M9", 34.940, 203.200], ["M9", 34.940, 205.200], ["M9", 34.940, 207.200],
    ["M9", 34.940, 209.200], ["M9", 34.940, 211.200], ["M9", 34.940, 213.200],
    ["M9", 34.940, 240.400], ["M9", 34.940, 242.400], ["M9", 34.940, 244.400],
    ["M9", 34.940, 246.400], ["M9", 34.940, 248.400], ["M9", 34.940, 250.400],
    ["M9", 34.940, 252.400], ["M9", 34.940, 254.400], ["M9", 34.940, 256.400],
    ["M9", 34.940, 283.600], ["M9", 34.940, 285.600], ["M9", 34.940, 287.600],
    ["M9", 34.940, 289.600], ["M9", 34.940, 291.600], ["M9", 34.940, 293.600],
    ["M9", 34.940, 295.600], ["M9", 34.940, 297.600], ["M9", 34.940, 299.600],
    ["M9", 34.940, 326.800], ["M9", 34.940, 328.800], ["M9", 34.940, 330.800],
    ["M9", 34.940, 332.800], ["M9", 34.940, 334.800], ["M9", 34.940, 336.800],
    ["M9", 34.940, 338.800], ["M9", 34.940, 340.800], ["M9", 34.940, 342.800],
    ["M9", 34.940, 370.000], ["M9", 34.940, 372.000], ["M9", 34.940, 374.000],
    ["M9", 34.940, 376.000], ["M9", 34.940, 378.000], ["M9", 34.940, 380.000],
    ["M9", 34.940, 382.000], ["M9", 34.940, 384.000], ["M9", 34.940, 386.000],
    ["M9", 34.940, 413.200], ["M9", 34.940, 415.200], ["M9", 34.940, 417.200],
    ["M9", 34.940, 419.200], ["M9", 34.940, 421.200], ["M9", 34.940, 423.200],
    ["M9", 34.940, 425.200], ["M9", 34.940, 427.200], ["M9", 34.940, 429.200],
    ["M9", 34.940, 456.400], ["M9", 34.940, 458.400], ["M9", 34.940, 460.400],
    ["M9", 34.940, 462.400], ["M9", 34.940, 464.400], ["M9", 34.940, 466.400],
    ["M9", 34.940, 468.400], ["M9", 34.940, 470.400], ["M9", 34.940, 472.400],
    ["M9", 73.820, 24.400], ["M9", 73.820, 26.400], ["M9", 73.820, 28.400],
    ["M9", 73.820, 30.400], ["M9", 73.820, 32.400], ["M9", 73.820, 34.400],
    ["M9", 73.820, 36.400], ["M9", 73.820, 38.400], ["M9", 73.820, 40.400],
    ["M9", 73.820, 67.600], ["M9", 73.820, 69.600], ["M9", 73.820, 71.600],
    ["M9", 73.820, 73.600], ["M9", 73.820, 75.600], ["M9", 73.820, 77.600],
    ["M9", 73.820, 79.600], ["M9", 73.820, 81.600], ["M9", 73.820, 83.600],
    ["M9", 73.820, 110.800], ["M9", 73.820, 112.800], ["M9", 73.820, 114.800],
    ["M9", 73.820, 116.800], ["M9", 73.820, 118.800], ["M9", 73.820, 120.800],
    ["M9", 73.820, 122.800], ["M9", 73.820, 124.800], ["M9", 73.820, 126.800],
    ["M9", 73.820, 154.000], ["M9", 73.820, 156.000], ["M9", 73.820, 158.000],
    ["M9", 73.820, 160.000], ["M9", 73.820, 162.000], ["M9", 73.820, 164.000],
    ["M9", 73.820, 166.000], ["M9", 73.820, 168.000], ["M9", 73.820, 170.000],
    ["M9", 73.820, 197.200], ["M9", 73.820, 199.200], ["M9", 73.820, 201.200],
    ["M9", 73.820, 203.200], ["M9", 73.820, 205.200], ["M9", 73.820, 207.200],
    ["M9", 73.820, 209.200], ["M9", 73.820, 211.200], ["M9", 73.820, 213.200],
    ["M9", 73.820, 240.400], ["M9", 73.820, 242.400], ["M9", 73.820, 244.400],
    ["M9", 73.820, 246.400], ["M9", 73.820, 248.400], ["M9", 73.820, 250.400],
    ["M9", 73.820, 252.400], ["M9", 73.820, 254.400], ["M9", 73.820, 256.400],
    ["M9", 73.820, 283.600], ["M9", 73.820, 285.600], ["M9", 73.820, 287.600],
    ["M9", 73.820, 289.600], ["M9", 73.820, 291.600], ["M9", 73.820, 293.600],
    ["M9", 73.820, 295.600], ["M9", 73.820, 297.600], ["M9", 73.820, 299.600],
    ["M9", 73.820, 326.800], ["M9", 73.820, 328.800], ["M9", 73.820, 330.800],
    ["M9", 73.820, 332.800], ["M9", 73.820, 334.800], ["M9", 73.820, 336.800],
    ["M9", 73.820, 338.800], ["M9", 73.820, 340.800], ["M9", 73.820, 342.800],
    ["M9", 73.820, 370.000], ["M9", 73.820, 372.000], ["M9", 73.820, 374.000],
    ["M9", 73.820, 376.000], ["M9", 73.820, 378.000], ["M9", 73.820, 380.000],
    ["M9", 73.820, 382.000], ["M9", 73.820, 384.000], ["M9", 73.820, 386.000],
    ["M9", 73.820, 413.200], ["M9", 73.820, 415.200], ["M9", 73.820, 417.200],
    ["M9", 73.820, 419.200], ["M9", 73.820, 421.200], ["M9", 73.820, 423.200],
    ["M9", 73.820, 425.200], ["M9", 73.820, 427.200], ["M9", 73.820, 429.200],
    ["M9", 73.820, 456.400], ["M9", 73.820, 458.400], ["M9", 73.820, 460.400],
    ["M9", 73.820, 462.400], ["M9", 73.820, 464.400], ["M9", 73.820, 466.400],
    ["M9", 73.820, 468.400], ["M9", 73.820, 470.400], ["M9", 73.820, 472.400],
    ["M9", 119.180, 24.400], ["M9", 119.180, 26.400], ["M9", 119.180, 28.400],
    ["M9", 119.180, 30.400], ["M9", 119.180, 32.400], ["M9", 119.180, 34.400],
    ["M9", 119.180, 36.400], ["M9", 119.180, 38.400], ["M9", 119.180, 40.400],
    ["M9", 119.180, 67.600], ["M9", 119.180, 69.600], ["M9", 119.180, 71.600],
    ["M9", 119.180, 73.600], ["M9", 119.180, 75.600], ["M9", 119.180, 77.600],
    ["M9", 119.180, 79.600], ["M9", 119.180, 81.600], ["M9", 119.180, 83.600],
    ["M9", 119.180, 110.800], ["M9", 119.180, 112.800], ["M9", 119.180, 114.800],
    ["M9", 119.180, 116.800], ["M9", 119.180, 118.800], ["M9", 119.180, 120.800],
    ["M9", 119.180, 122.800], ["M9", 119.180, 124.800], ["M9", 119.180, 126.800],
    ["M9", 119.180, 154.000], ["M9", 119.180, 156.000], ["M9", 119.180, 158.000],
    ["M9", 119.180, 160.000], ["M9", 119.180, 162.000], ["M9", 119.180, 164.000],
    ["M9", 119.180, 166.000], ["M9", 119.180, 168.000], ["M9", 119.180, 170.000],
    ["M9", 119.180, 197.200], ["M9", 119.180, 199.200], ["M9", 119.180, 201.200],
    ["M9", 119.180, 203.200], ["M9", 119.180, 205.200], ["M9", 119.180, 207.200],
    ["M9", 119.180, 209.200], ["M9", 119.180, 211.200], ["M9", 119.180, 213.200],
    ["M9", 119.180, 240.400], ["M9", 119.180, 242.400], ["M9", 119.180, 244.400],
    ["M9", 119.180, 246.400], ["M9", 119.180, 248.400], ["M9", 119.180, 250.400],
    ["M9", 119.180, 252.400], ["M9", 119.180, 254.400], ["M9", 119.180, 256.400],
    ["M9", 119.180, 283.600], ["M9", 119.180, 285.600], ["M9", 119.180, 287.600],
    ["M9", 119.180, 289.600], ["M9", 119.180, 291.600], ["M9", 119.180, 293.600],
    ["M9", 119.180, 295.600], ["M9", 119.180, 297.600], ["M9", 119.180, 299.600],
    ["M9", 119.180, 326.800], ["M9", 119.180, 328.800], ["M9", 119.180, 330.800],
    ["M9", 119.180, 332.800], ["M9", 119.180, 334.800], ["M9", 119.180, 336.800],
    ["M9", 119.180, 338.800], ["M9", 119.180, 340.800], ["M9", 119.180, 342.800],
    ["M9", 119.180, 370.000], ["M9", 119.180, 372.000], ["M9", 119.180, 374.000],
    ["M9", 119.180, 376.000], ["M9", 119.180, 378.000], ["M9", 119.180, 380.000],
    ["M9", 119.180, 382.000], ["M9", 119.180, 384.000], ["M9", 119.180, 386.000],
    ["M9", 119.180, 413.200], ["M9", 119.180, 415.200], ["M9", 119.180, 417.200],
    ["M9", 119.180, 419.200], ["M9", 119.180, 421.200], ["M9", 119.180, 423.200],
    ["M9", 119.180, 425.200], ["M9", 119.180, 427.200], ["M9", 119.180, 429.200],
    ["M9", 119.180, 456.400], ["M9", 119.180, 458.400], ["M9", 119.180, 460.400],
    ["M9", 119.180, 462.400], ["M9", 119.180, 464.400], ["M9", 119.180, 466.400],
    ["M9", 119.180, 468.400], ["M9", 119.180, 470.400], ["M9", 119.180, 472.400],
    ["M9", 164.540, 24.400], ["M9", 164.540, 26.400], ["M9", 164.540, 28.400],
    ["M9", 164.540, 30.400], ["M9", 164.540, 32.400], ["M9", 164.540, 34.400],
    ["M9", 164.540, 36.400], ["M9", 164.540, 38.400], ["M9", 164.540, 40.400],
    ["M9", 164.540, 67.600], ["M9", 164.540, 69.600], ["M9", 164.540, 71.600],
    ["M9", 164.540, 73.600], ["M9", 164.540, 75.600], ["M9", 164.540, 77.600],
    ["M9", 164.540, 79.600], ["M9", 164.540, 81.600], ["M9", 164.540, 83.600],
    ["M9", 164.540, 110.800], ["M9", 164.540, 112.800], ["M9", 164.540, 114.800],
    ["M9", 164.540, 116.800], ["M9", 164.540, 118.800], ["M9", 164.540, 120.800],
    ["M9", 164.540, 122.800], ["M9", 164.540, 124.800], ["M9", 164.540, 126.800],
    ["M9", 164.540, 154.000], ["M9", 164.540, 156.000], ["M9", 164.540, 158.000],
    ["M9", 164.540, 160.000], ["M9", 164.540, 162.000], ["M9", 164.540, 164.000],
    ["M9", 164.540, 166.000], ["M9", 164.540, 168.000], ["M9", 164.540, 170.000],
    ["M9", 164.540, 197.200], ["M9", 164.540, 199.200], ["M9", 164.540, 201.200],
    ["M9", 164.540, 203.200], ["M9", 164.540, 205.200], ["M9", 164.540, 207.200],
    ["M9", 164.540, 209.200], ["M9", 164.540, 211.200], ["M9", 164.540, 213.200],
    ["M9", 203.420, 24.400], ["M9", 203.420, 26.400], ["M9", 203.420, 28.400],
    ["M9", 203.420, 30.400], ["M9", 203.420, 32.400], ["M9", 203.420, 34.400],
    ["M9", 203.420, 36.400], ["M9", 203.420, 38.400], ["M9", 203.420, 40.400],
    ["M9", 203.420, 67.600], ["M9", 203.420, 69.600], ["M9", 203.420, 71.600],
    ["M9", 203.420, 73.600], ["M9", 203.420, 75.600], ["M9", 203.420, 77.600],
    ["M9", 203.420, 79.600], ["M9", 203.420, 81.600], ["M9", 203.420, 83.600],
    ["M9", 203.420, 110.800], ["M9", 203.420, 112.800], ["M9", 203.420, 114.800],
    ["M9", 203.420, 116.800], ["M9", 203.420, 118.800], ["M9", 203.420, 120.800],
    ["M9", 203.420, 122.800], ["M9", 203.420, 124.800], ["M9", 203.420, 126.800],
    ["M9", 203.420, 154.000], ["M9", 203.420, 156.000], ["M9", 203.420, 158.000],
    ["M9", 203.420, 160.000], ["M9", 203.420, 162.000], ["M9", 203.420, 164.000],
    ["M9", 203.420, 166.000], ["M9", 203.420, 168.000], ["M9", 203.420, 170.000],
    ["M9", 203.420, 197.200], ["M9", 203.420, 199.200], ["M9", 203.420, 201.200],
    ["M9", 203.420, 203.200], ["M9", 203.420, 205.200], ["M9", 203.420, 207.200],
    ["M9", 203.420, 209.200], ["M9", 203.420, 211.200], ["M9", 203.420, 213.200],
    ["M9", 248.780, 24.400], ["M9", 248.780, 26.400], ["M9", 248.780, 28.400],
    ["M9", 248.780, 30.400], ["M9", 248.780, 32.400], ["M9", 248.780, 34.400],
    ["M9", 248.780, 36.400], ["M9", 248.780, 38.400], ["M9", 248.780, 40.400],
    ["M9", 248.780, 67.600], ["M9", 248.780, 69.600], ["M9", 248.780, 71.600],
    ["M9", 248.780, 73.600], ["M9", 248.780, 75.600], ["M9", 248.780, 77.600],
    ["M9", 248.780, 79.600], ["M9", 248.780, 81.600], ["M9", 248.780, 83.600],
    ["M9", 248.780, 110.800], ["M9", 248.780, 112.800], ["M9", 248.780, 114.800],
    ["M9", 248.780, 116.800], ["M9", 248.780, 118.800], ["M9", 248.780, 120.800],
    ["M9", 248.780, 122.800], ["M9", 248.780, 124.800], ["M9", 248.780, 126.800],
    ["M9", 248.780, 154.000], ["M9", 248.780, 156.000], ["M9", 248.780, 158.000],
    ["M9", 248.780, 160.000], ["M9", 248.780, 162.000], ["M9", 248.780, 164.000],
    ["M9", 248.780, 166.000], ["M9", 248.780, 168.000], ["M9", 248.780, 170.000],
    ["M9", 248.780, 197.200], ["M9", 248.780, 199.200], ["M9", 248.780, 201.200],
    ["M9", 248.780, 203.200], ["M9", 248.780, 205.200], ["M9", 248.780, 207.200],
    ["M9", 248.780, 209.200], ["M9", 248.780, 211.200], ["M9", 248.780, 213.200],
    ["M9", 294.140, 24.400], ["M9", 294.140, 26.400], ["M9", 294.140, 28.400],
    ["M9", 294.140, 30.400], ["M9", 294.140, 32.400], ["M9", 294.140, 34.400],
    ["M9", 294.140, 36.400], ["M9", 294.140, 38.400], ["M9", 294.140, 40.400],
    ["M9", 294.140, 67.600], ["M9", 294.140, 69.600], ["M9", 294.140, 71.600],
    ["M9", 294.140, 73.600], ["M9", 294.140, 75.600], ["M9", 294.140, 77.600],
    ["M9", 294.140, 79.600], ["M9", 294.140, 81.600], ["M9", 294.140, 83.600],
    ["M9", 294.140, 110.800], ["M9", 294.140, 112.800], ["M9", 294.140, 114.800],
    ["M9", 294.140, 116.800], ["M9", 294.140, 118.800], ["M9", 294.140, 120.800],
    ["M9", 294.140, 122.800], ["M9", 294.140, 124.800], ["M9", 294.140, 126.800],
    ["M9", 294.140, 154.000], ["M9", 294.140, 156.000], ["M9", 294.140, 158.000],
    ["M9", 294.140, 160.000], ["M9", 294.140, 162.000], ["M9", 294.140, 164.000],
    ["M9", 294.140, 166.000], ["M9", 294.140, 168.000], ["M9", 294.140, 170.000],
    ["M9", 294.140, 197.200], ["M9", 294.140, 199.200], ["M9", 294.140, 201.200],
    ["M9", 294.140, 203.200], ["M9", 294.140, 205.200], ["M9", 294.140, 207.200],
    ["M9", 294.140, 209.200], ["M9", 294.140, 211.200], ["M9", 294.140, 213.200],
    ["M9", 333.020, 24.400], ["M9", 333.020, 26.400], ["M9", 333.020, 28.400],
    ["M9", 333.020, 30.400], ["M9", 333.020, 32.400], ["M9", 333.020, 34.400],
    ["M9", 333.020, 36.400], ["M9", 333.020, 38.400], ["M9", 333.020, 40.400],
    ["M9", 333.020, 67.600], ["M9", 333.020, 69.600], ["M9", 333.020, 71.600],
    ["M9", 333.020, 73.600], ["M9", 333.020, 75.600], ["M9", 333.020, 77.600],
    ["M9", 333.020, 79.600], ["M9", 333.020, 81.600], ["M9", 333.020, 83.600],
    ["M9", 333.020, 110.800], ["M9", 333.020, 112.800], ["M9", 333.020, 114.800],
    ["M9", 333.020, 116.800], ["M9", 333.020, 118.800], ["M9", 333.020, 120.800],
    ["M9", 333.020, 122.800], ["M9", 333.020, 124.800], ["M9", 333.020, 126.800],
    ["M9", 333.020, 154.000], ["M9", 333.020, 156.000], ["M9", 333.020, 158.000],
    ["M9", 333.020, 160.000], ["M9", 333.020, 162.000], ["M9", 333.020, 164.000],
    ["M9", 333.020, 166.000], ["M9", 333.020, 168.000], ["M9", 333.020, 170.000],
    ["M9", 333.020, 197.200], ["M9", 333.020, 199.200], ["M9", 333.020, 201.200],
    ["M9", 333.020, 203.200], ["M9", 333.020, 205.200], ["M9", 333.020, 207.200],
    ["M9", 333.020, 209.200], ["M9", 333.020, 211.200], ["M9", 333.020, 213.200],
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
