# asu_bank flow settings

# Views
set constraints flow/constraints/asu_bank.func.sdc
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x28.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x28.lib]

# Floorplan
# The long edges carry the ports, so the core is about 2.6 times as wide as
# it is high, which gives the 140 um by 53 um of the first estimate.
set utilization 0.52
set utilization_tolerance 0.02
set aspect_ratio 0.38
set width_like ""
set core_margin 0.54
set outline_script ""
set macro_script flow/scripts/bank_macros.tcl
set macro_halo 2.0
set macro_channel 10.0
set pin_script ""
set pin_layers {M5 M4}
set pin_spacing 2

# Pin regions: edge, start and end as shares of the edge, and ports.
# Requests and responses face the ingress, fills and evictions the AXI unit.
set pin_regions {
    bottom 0.05 0.95 {clk rst_n scan_en scan_in* scan_out* req_* rsp_*}
    top 0.05 0.95 {fill_* evict_* stat_miss}
}

# Timing
set constant_outputs {}

# Routing
set signal_layers M2-M6
set top_layer M6

# Power grid
set grid_script flow/scripts/grid_partition.tcl
set supply_pin_layer M6

# Placement
set tap_distance 25
set place_density 0.62

# Scan chains: clock port and scan port index of each chain.
set scan_chains {{clk 0} {clk 1} {clk 2} {clk 3}}
set scan_no_tail {*meta_q*}
