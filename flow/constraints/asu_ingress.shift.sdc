# asu_ingress scan shift constraints

# Times are in ps, capacitances in fF.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's clock tree drives the clock pin.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan chains and their enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 10 $scan_outputs

# Plane links, idle while shifting
set plane_inputs [get_ports {plane_req_valid[*] plane_req_flit[*] plane_rsp_credit[*]}]
set plane_outputs [get_ports {plane_req_credit[*] plane_rsp_valid[*] plane_rsp_flit[*] plane_link_up[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $plane_inputs
set_load 6 $plane_outputs

# Bank buses and reset, idle while shifting
set other_inputs [get_ports {rst_n bank_req_credit[*] bank_rsp_valid[*] bank_rsp_data[*]}]
set other_outputs [get_ports {bank_req_valid[*] bank_req_data[*] bank_rsp_credit[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $other_inputs
set_load 10 $other_outputs

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

foreach ports [list $scan_inputs $plane_inputs $other_inputs] {
    set_input_delay {*}$outside -max 3000 $ports
    set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $scan_outputs $plane_outputs $other_outputs] {
    set_output_delay {*}$outside -max 3000 $ports
    set_output_delay {*}$outside -min 0 $ports
}
