# asu_top scan shift constraints

# Times are in ps, capacitances in fF.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# Ring clock, at the shift rate and asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Fabric plane links; the fabric switch is far, behind a repeater.
set plane_inputs [get_ports {plane_req_valid[*] plane_req_flit[*] plane_rsp_credit[*]}]
set plane_outputs [get_ports {plane_req_credit[*] plane_rsp_valid[*] plane_rsp_flit[*] plane_link_up[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $plane_inputs
set_load 5 $plane_outputs

# AXI4 port to the adjacent HBM controller
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $axi_inputs
set_load 5 $axi_outputs

# Control ring, to the neighbouring instance
set ring_inputs [get_ports {ring_in_valid ring_in_flit[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ring_inputs
set_load 10 $ring_outputs

# Asynchronous resets
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_inputs

# Scan chains and their enable, wired straight to the partitions and the
# top's own chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 10 $scan_outputs

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Chain 21 holds the ring-domain registers and shifts on the ring clock.
set ring_scan_inputs [get_ports {scan_in[21]}]
set ring_scan_outputs [get_ports {scan_out[21]}]
set scan_inputs [delete_from_list $scan_inputs $ring_scan_inputs]
set scan_outputs [delete_from_list $scan_outputs $ring_scan_outputs]
foreach ports [list $plane_inputs $axi_inputs $scan_inputs] {
    set_input_delay {*}$core_outside -max 3000 $ports
    set_input_delay {*}$core_outside -min 0 $ports
}
foreach ports [list $plane_outputs $axi_outputs $scan_outputs] {
    set_output_delay {*}$core_outside -max 3000 $ports
    set_output_delay {*}$core_outside -min 0 $ports
}
foreach ports [list $ring_inputs $ring_scan_inputs] {
    set_input_delay {*}$ring_outside -max 3000 $ports
    set_input_delay {*}$ring_outside -min 0 $ports
}
foreach ports [list $ring_outputs $ring_scan_outputs] {
    set_output_delay {*}$ring_outside -max 3000 $ports
    set_output_delay {*}$ring_outside -min 0 $ports
}

# Each reset pin is asynchronous. The ring reset enters only its reset
# synchronizer and comes with the ring's budget, which its bound includes.
# The core reset enters its synchronizer and also drops the AXI4 valids and
# readys at once and masks the AXI4 handshakes. Bound every path from it, to
# the synchronizer's first stage, the AXI4 pins (less their output delay)
# and the AXI unit's registers, and check no hold: the masks change nothing
# when the pin rises, since the synchronized reset still holds the registers
# behind them for at least three more edges.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 3000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.u_sync.meta_q*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.u_sync.meta_q*]

# The AXI4 valids and readys keep the functional mode's 610 ps from the
# pin, over the 3000 ps that this mode leaves outside.
set_max_delay -ignore_clock_latency 3610 -from [get_ports rst_n] -to [get_ports {axi_awvalid axi_wvalid axi_bready axi_arvalid axi_rready}]

# The ring request crosses into the core through a synchronizer, and the
# payload that it holds steady is captured on the synchronized request.
# Bound both below one core cycle, so the payload settles before its capture.
set ring_to_core_from [get_cells {u_ring_node.request_q* u_ring_node.address_q* u_ring_node.write_q* u_ring_node.data_q*}]
set ring_to_core_to [get_cells {u_registers.u_request_sync.meta_q* u_registers.address_q* u_registers.write_q* u_registers.data_q*}]
set_max_delay -ignore_clock_latency 1000 -from $ring_to_core_from -to $ring_to_core_to
set_false_path -hold -from $ring_to_core_from -to $ring_to_core_to

# The acknowledge crosses back into the ring domain through a synchronizer,
# and the read data that it holds steady is captured on the synchronized one.
set core_to_ring_from [get_cells {u_registers.acknowledge_q* u_registers.read_data_q* u_registers.error_q*}]
set core_to_ring_to [get_cells {u_ring_node.u_acknowledge_sync.meta_q* u_ring_node.read_data_q* u_ring_node.error_q*}]
set_max_delay -ignore_clock_latency 1000 -from $core_to_ring_from -to $core_to_ring_to
set_false_path -hold -from $core_to_ring_from -to $core_to_ring_to

# The node number is static and budgeted on the ring clock; the core samples
# it once more for the ID register, within the ring budget and one cycle.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {ring_node_id[*]}] -to [get_cells u_registers.node_id_q*]
set_false_path -hold -from [get_ports {ring_node_id[*]}] -to [get_cells u_registers.node_id_q*]
