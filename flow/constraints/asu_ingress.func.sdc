# asu_ingress functional constraints

# Times are in ps, capacitances in fF.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's clock tree drives the clock pin.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Plane links, wired straight to the top's pins
set plane_inputs [get_ports {plane_req_valid[*] plane_req_flit[*] plane_rsp_credit[*]}]
set plane_outputs [get_ports {plane_req_credit[*] plane_rsp_valid[*] plane_rsp_flit[*] plane_link_up[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $plane_inputs
set_load 6 $plane_outputs

# Bank buses
set bank_inputs [get_ports {bank_req_credit[*] bank_rsp_valid[*] bank_rsp_data[*]}]
set bank_outputs [get_ports {bank_req_valid[*] bank_req_data[*] bank_rsp_credit[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $bank_inputs
set_load 10 $bank_outputs

# Synchronous reset from the top
set reset_inputs [get_ports rst_n]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_inputs

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 10 $scan_outputs

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The plane budget of the top, plus 20 ps of wire from the top's pins.
set_input_delay {*}$outside -max 560 $plane_inputs
set_input_delay {*}$outside -min 0 $plane_inputs
set_output_delay {*}$outside -max 560 $plane_outputs
set_output_delay {*}$outside -min 0 $plane_outputs

# Every partition port is registered on both sides, and the top adds one
# cycle of wire, so 850 ps of each cycle is spent outside the partition.
foreach ports [list $bank_inputs $reset_inputs $scan_inputs] {
    set_input_delay {*}$outside -max 850 $ports
    set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $bank_outputs $scan_outputs] {
    set_output_delay {*}$outside -max 850 $ports
    set_output_delay {*}$outside -min 0 $ports
}
