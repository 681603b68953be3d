# asu_ingress flow settings

# Views
set constraints flow/constraints/asu_ingress.func.sdc
set macro_lefs {}
set macro_libs {}

# Floorplan
# The ingress is as wide as a bank, so that bank 2 stands on it and the
# two form the west column of the top. Its height came from its area at
# the starting utilization of 50%. The outline is held at the one that
# this gave the 20-entry response pools, 154.062 x 151.47 um, inside the
# die-area goal of 23,700 um2, so that the top and the partitions' pins
# stay as they are; the core is in um, inside the margin below. The
# 23-entry pools fill it to about 53% at the floorplan.
set utilization 0.50
set utilization_tolerance 0.02
set core_size {152.982 150.39}
set aspect_ratio 0.38
set width_like ""
set core_margin 0.54
set outline_script ""
set macro_script ""
set macro_halo 2.0
set macro_channel 10.0
set pin_script ""
set pin_layers {M5 M4}

# Each plane has 177 pins (122 request and 50 response flit bits that the
# ingress uses, and five controls) on an eighth of the south edge, one a track.
set pin_spacing 1

# Pin regions: edge, start and end as shares of the edge, and ports.
# Plane p takes the p-th eighth of the south edge, from west to east.
# Bank 2 sits straight above and bank 3 beyond it. Bank 1 and bank 0 are
# stacked east of the ingress, and their buses leave the east edge, bank 1's
# below the channel that runs under it and bank 0's level with the channel
# between the two. The clock, reset and scan pins face the channel above,
# at its west end, where the top's clock and scan pins enter.
set pin_regions {}
for {set plane 0} {$plane < 8} {incr plane} {
    set ports [list "plane_req_valid\[$plane\]" "plane_req_credit\[$plane\]" \
        "plane_rsp_valid\[$plane\]" "plane_rsp_credit\[$plane\]" "plane_link_up\[$plane\]"]
    for {set bit 0} {$bit < 122} {incr bit} {
        lappend ports "plane_req_flit\[[expr {122 * $plane + $bit}]\]"
    }
    for {set bit 0} {$bit < 50} {incr bit} {
        lappend ports "plane_rsp_flit\[[expr {50 * $plane + $bit}]\]"
    }
    lappend pin_regions bottom [expr {$plane / 8.0}] [expr {($plane + 1) / 8.0}] $ports
}
foreach {bank edge start end} {2 top 0.04 0.50 3 top 0.52 0.98 1 right 0.02 0.40 0 right 0.45 0.85} {
    set ports [list "bank_req_valid\[$bank\]" "bank_req_credit\[$bank\]" \
        "bank_rsp_valid\[$bank\]" "bank_rsp_credit\[$bank\]"]
    for {set bit 0} {$bit < 125} {incr bit} {
        lappend ports "bank_req_data\[[expr {125 * $bank + $bit}]\]"
    }
    for {set bit 0} {$bit < 53} {incr bit} {
        lappend ports "bank_rsp_data\[[expr {53 * $bank + $bit}]\]"
    }
    lappend pin_regions $edge $start $end $ports
}
lappend pin_regions top 0.005 0.025 {clk rst_n scan_en scan_in* scan_out*}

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
set place_density 0.60

# Spare cells, in um and cells. A grid cluster stands at the middle of the
# cells of each tile that holds at least the least count, and control
# clusters stand at the centres of the allocators' registers, with SLVT
# cells for their paths.
set spare_tile {20 20}
set spare_tile_min_cells 50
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
    allocators {g_allocator*} {} 4
}

# Scan chains: clock port and scan port index of each chain.
set scan_chains {{clk 0} {clk 1} {clk 2} {clk 3}}
set scan_no_tail {*meta_q*}

# ---------------------------------------------------------------------------
# Back end: clock tree, routing, finishing and views

# Clock tree
# Clock wires are estimated on M5, where the tree's trunks are routed. The
# skew limit keeps the port registers within 30 ps of the mean arrival.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 24
set clock_cluster_diameter 20

# The ingress holds no SRAM macros.
set macro_clock_pins {}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Port buffers and the buffer tree of scan_en. The repairs keep each
# port's buffer: in the ingress they took out the one of bank_rsp_valid[0]
# on the way to timing its bank inputs.
set port_buffer BUFx4_ASAP7_75t_L
set hold_port_buffers 1
set scan_enable_port scan_en
set scan_enable_fanout 24

# Timing repair, in ps. Extraction reads hold up to 7 ps worse than the
# global routes, and the flat timing of the top reads it 4 to 6 ps worse
# than the partition alone, so the hold margin covers about both.
set setup_margin 10
set hold_margin 10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* ICG* DHL* DLL*}

# The delay cells fall under the small cells barred above, but serve hold
# repair with fewer cells than buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair on the routed layout, in ps. The bank, reset and scan inputs have
# 850 ps of each cycle outside, counted from the registers' mean clock
# arrival, which the gated registers set; the pools' input registers take
# their clock earlier and need hold cells from the fast corner, so those
# paths close only on extracted wires.
set routed_repair {setup_margin 12 hold_margin 10 rounds 5}

# Global and detailed routing
# The macro pin strip, in um, is kept free of the layers above the pins.
set clock_layers M4-M6
set layer_adjustment 0.25
set macro_pin_strip 0.1
set macro_pin_strip_layers {V4 M5}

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
