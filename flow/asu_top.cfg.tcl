# asu_top flow settings

# Views
# The partitions' abstracts hold a LEF and one timing view a corner.
set constraints flow/constraints/asu_top.func.sdc
set partitions {asu_ingress asu_bank}
set abstract_dir build/asu_top/abstracts
set macro_lefs [lmap partition $partitions { string cat $abstract_dir/$partition.lef }]
set macro_libs [lmap partition $partitions { string cat $abstract_dir/${partition}_slow.lib }]

# Floorplan
# The outline is an L drawn around the partitions, with the HBM controller
# in the notch at the north-east. The west column is the widest partition
# with an edge margin on each side. The ingress, bank 0, bank 2 and bank 3
# are stacked in it with channels between them, and the corner channel
# under the notch opens into the south-east quarter, where bank 1 stands
# over a routing margin and the top's own cells fill the rest.
set core_margin 0.54
set macro_halo 1.08
set partition_edge 5.0
set partition_gap 12.0
set corner_channel 12.0
set bank1_margin 12.0

# The east side of the west column is a channel, not a margin. Bank 2's and
# bank 3's buses come down it to the corner channel; with a 5 um margin
# there, the first global route overflowed along bank 2's east edge.
set column_east_channel 12.0

# Partition origins step by 0.432 um in x (sites and M5 tracks) and by
# 0.048 um in y (M4 tracks), so that their pins land on the top's tracks.
set block_step_x 0.432
set block_step_y 0.048

# Instances and orientations. Bank 2 and bank 3 are mirrored so that their
# fill and eviction ports face the corner channel.
set block_orientations {
    u_ingress R0
    u_bank0 R0
    u_bank1 R0
    u_bank2 MX
    u_bank3 MX
}

# Pins: the plane links lie under the matching ingress pins on the south
# edge, the AXI4 port on the notch's south-facing edge, and the ring,
# clocks, resets and scan on the west edge at the corner channel.
set pin_layers {M5 M4}
set pin_depth 0.084
set notch_pins {axi_*}
set west_pins {ring_in_valid ring_in_flit* ring_out_valid ring_out_flit* ring_node_id* ring_clk ring_rst_n clk rst_n scan_en scan_in* scan_out*}
set west_pin_pitch 0.096
set pin_regions {
    bottom 0.0 0.5 {plane_*}
    left 0.0 1.0 {ring_* clk rst_n scan_*}
}

# Timing
# Every output that a partition drives has an arc in its timing view, so
# no endpoint is passed over.
set constant_outputs {}

# Routing
set signal_layers M2-M7
set top_layer M7

# Power grid
set supply_pin_layer M9
set partition_supply_layer M6

# Placement
set tap_distance 25
set place_density 0.55

# Scan chains: clock port and scan port index of each chain. The core and
# ring domains have a chain each; the partitions' chains pass through.
set scan_chains {{clk 20} {ring_clk 21}}
set scan_no_tail {*meta_q*}
