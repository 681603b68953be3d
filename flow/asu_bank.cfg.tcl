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

# The outline is held at the one that the starting utilization gave the
# first layouts, so that the top and the partitions' pins stay as they are.
# The core is in um, inside the margin below.
set core_size {152.982 58.32}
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

# Spare cells, in um and cells. A grid cluster stands at the middle of the
# cells of each tile that holds at least the least count, so that every
# cell has one within about a tile. Control clusters stand at the centres
# of the control registers of the issue stage and input queue, and of the
# replay queue, the miss unit and the eviction buffer. Their mix and count
# were sized with the deferred-eviction change known: its gates map onto
# them, with buffers and delay cells for its repair, and SLVT cells of the
# functions on its slowest paths, which its synthesis for delay takes.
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
    XOR2x2_ASAP7_75t_L 5 AO21x1_ASAP7_75t_L 5 OA21x2_ASAP7_75t_L 5 INVx2_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 2 AND4x1_ASAP7_75t_L 2 AND5x1_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1 OR3x1_ASAP7_75t_L 2 OR4x1_ASAP7_75t_L 1 OR5x1_ASAP7_75t_L 1
    OA211x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_SL 1 AOI21x1_ASAP7_75t_SL 1
    BUFx4_ASAP7_75t_L 3 HB1xp67_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 1
    XOR2x2_ASAP7_75t_SL 2 AO21x2_ASAP7_75t_SL 2 OA21x2_ASAP7_75t_SL 2 INVx2_ASAP7_75t_SL 2
    BUFx4_ASAP7_75t_SL 1 AND2x2_ASAP7_75t_SL 1 AND3x1_ASAP7_75t_SL 1 AND4x1_ASAP7_75t_SL 1
    AND5x1_ASAP7_75t_SL 1 OR2x2_ASAP7_75t_SL 1 OR3x1_ASAP7_75t_SL 2 OR4x1_ASAP7_75t_SL 1
    OR5x1_ASAP7_75t_SL 1 AO32x1_ASAP7_75t_SL 1 OA211x2_ASAP7_75t_SL 1 NAND2x2_ASAP7_75t_SL 1
    NOR2x2_ASAP7_75t_SL 1
}
set spare_control_regions {
    issue {u_issue.* u_input_queue.count_q* u_input_queue.*_ptr_q*} {u_issue.is_data_q*} 4
    replay {u_replay_queue.*} {} 1
    miss {u_miss_unit.*} {} 1
    eviction {u_evict_buffer.*} {} 1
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

# SRAM clock pins by master. The tag macro's pin is on the tree, with a
# leaf buffer of its own that takes a larger size. Each data macro pin has
# a clock gate of its own. The buffer's or the gate's clock input is moved
# up the tree until the macro pin leads the registers' mean by
# macro_clock_lead, in ps, at the slow corner, which gives the macros'
# inputs the hold time they need.
set macro_clock_pins {
    fakeregfile_128x64 {rclk wclk}
    fakeram7_64x28 {clk}
}
set macro_clock_lead 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Port buffers and the buffer tree of scan_en
set port_buffer BUFx4_ASAP7_75t_L
set scan_enable_port scan_en
set scan_enable_fanout 24

# Timing repair, in ps. Extraction reads hold up to 7 ps worse than the
# global routes, and the flat timing of the top reads it 4 to 6 ps worse
# than the partition alone, so the hold margin covers about both.
set setup_margin 10
set hold_margin 10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* ICG* DHL* DLL*}

# The deferred-eviction change puts up to ten gates of its address
# compare and deferral logic, and the detours of their wires to the spare
# clusters, on the paths into the registers behind the issue stage's
# victim and fill-issue logic. Repair keeps 420 ps of setup slack there,
# which the change's mapping onto the gated bank's spares showed it needs.
# These registers were chosen with the change known.
set eco_margin 420
set eco_margin_uncertainty 35
set eco_margin_registers {
    u_issue.is_data_q* u_issue.credit_q* u_issue.is_valid_q* u_issue.is_evict_q* u_issue.is_atomic_q*
    u_issue.is_read_columns_q* u_input_queue.count_q* u_input_queue.read_ptr_q* u_input_queue.write_ptr_q*
    u_input_queue.credit_q* u_miss_unit.state_q* u_evict_buffer.state_q*
}

# The delay cells fall under the small cells barred above, but serve hold
# repair at the macro inputs with fewer cells than buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
