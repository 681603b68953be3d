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
# with an edge margin on the west and a channel on the east. It holds the
# ingress with bank 2 and bank 3 stacked above it. Bank 1 and bank 0 are
# stacked in the south-east quarter, bank 1 over a routing margin for its
# request and response buses, and the AXI unit fills a band between bank 0
# and the notch edge that carries the AXI4 pins.
set core_margin 0.54
set macro_halo 1.08
set partition_edge 5.0
set partition_gap 12.0
set bank1_margin 12.0

# The AXI unit's band takes the four fill and eviction buses (about 820
# wires) and the 674 AXI4 pins. 24 um holds its cells at the top's
# placement density with room for those wires.
set axi_band 24.0

# Bank 2's and bank 3's fill and eviction buses turn from the column's east
# channel into the AXI unit's band at the notch's inner corner, which was the
# tightest spot of the first global route (116%). The AXI4 pins start this
# far east of the corner, and soft blockages keep global placement out of
# the corner and the east channel, so that the tracks there serve the buses.
# Repair still puts the buses' repeaters there. Hard blockages would cover
# the rows' tap cells, which detailed placement refuses.
set corner_keepout 16.0

# The east side of the west column is a channel, not a margin. Bank 2's and
# bank 3's fill and eviction buses come down it to the AXI unit's band.
set column_east_channel 12.0

# Partition origins step by 0.432 um in x (sites and M5 tracks) and by
# 0.048 um in y (M4 tracks), so that their pins land on the top's tracks.
set block_step_x 0.432
set block_step_y 0.048

# Instances and orientations. Bank 3 is mirrored so that its fill and
# eviction ports face bank 2's across the channel between them.
set block_orientations {
    u_ingress R0
    u_bank0 R0
    u_bank1 R0
    u_bank2 R0
    u_bank3 MX
}

# Pins: the plane links lie under the matching ingress pins on the south
# edge, the AXI4 port on the notch's south-facing edge, and the ring,
# clocks, resets and scan on the west edge at the channel between the
# ingress and bank 2.
set pin_layers {M5 M4}
set pin_depth 0.084
set notch_pin_clearance 0.096
set notch_pins {axi_*}
set west_pins {ring_in_valid ring_in_flit* ring_out_valid ring_out_flit* ring_node_id* ring_clk ring_rst_n clk rst_n scan_en scan_in* scan_out*}
set west_pin_pitch 0.096
set pin_regions {
    bottom 0.0 0.5 {plane_*}
    left 0.0 1.0 {ring_* clk rst_n scan_*}
}

# Timing
# The partitions gate their scan outputs with scan_en, which the functional
# constraints hold at 0, so their views give scan_out[0] to scan_out[19] no
# arc. Every other output that a partition drives has one.
set constant_outputs {}
for {set index 0} {$index < 20} {incr index} {
    lappend constant_outputs "scan_out\[$index\]"
}

# Routing
set signal_layers M2-M7
set top_layer M7

# Power grid
set supply_pin_layer M9
set partition_supply_layer M6

# Placement
set tap_distance 25
set place_density 0.55

# Spare cells, in um and cells. A grid cluster stands at the middle of the
# top's own cells in each tile that holds at least the least count, low
# enough to put clusters in the channels between partitions, and control
# clusters stand at the centres of the AXI unit's and the ring's registers.
# The ring's spare flops take the ring clock.
set spare_tile {20 20}
set spare_tile_min_cells 10
set spare_cluster_width 4.0
set spare_clock_port clk
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24
set spare_grid_cells {
    INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
}
set spare_control_cells {
    INVx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 2
    XOR2x2_ASAP7_75t_L 2 XNOR2x2_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 2 AND3x1_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 2 OR3x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
    INVx2_ASAP7_75t_SL 2 BUFx4_ASAP7_75t_SL 1 NAND2x2_ASAP7_75t_SL 1 NOR2x2_ASAP7_75t_SL 1
    AO21x2_ASAP7_75t_SL 1 OA21x2_ASAP7_75t_SL 1
}
set spare_control_regions {
    axi {u_axi_unit.*} {} 3
    ring {u_ring_node.* u_registers.*} {} 1
}
set spare_region_clocks {ring ring_clk}

# Scan chains: clock port and scan port index of each chain. The core and
# ring domains have a chain each; the partitions' chains pass through.
set scan_chains {{clk 20} {ring_clk 21}}
set scan_no_tail {*meta_q*}

# Clock tree
# Clock wires are estimated on M5. The partitions' views carry their own
# tree delays, which the tree builder adds to their clock pins, so their
# leaf clocks and the top's registers come out balanced.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 24
set clock_cluster_diameter 20

# Port buffers and the buffer tree of scan_en
set port_buffer BUFx4_ASAP7_75t_L
set scan_enable_port scan_en
set scan_enable_fanout 24

# Timing repair, in ps
set setup_margin 10
set hold_margin 10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* ICG* DHL* DLL*}

# The delay cells fall under the small cells barred above, but serve hold
# repair with fewer cells than buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global and detailed routing
# The partitions obstruct M1 to M6, so wires and clock trunks that cross
# one run on M7.
set clock_layers M4-M7
set layer_adjustment 0.25
set macro_pin_strip_layers {}

# Fill of each threshold voltage, for the rows beside cells of that flavour
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Decap in every gap of the rows ahead of detailed routing, the widest
# cells that fit first, of the flavour of the cells beside it. Fill takes
# the gaps of fewer than four sites.
set decap_cells {}
foreach flavour {L SL R} {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
    }
}

# Bumps
# Each rail's array is derived from the middles of the west column, bank 1
# and bank 0 (see top_bumps.tcl), with a 16 um pad on M9 fed at nine points
# along its strap.
set bump_layer M9
set bump_pad 16.0
set bump_points 8
set bump_column_west u_ingress
set bump_lower_bank u_bank1
set bump_upper_bank u_bank0
