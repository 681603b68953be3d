# asu_bank functional constraints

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

# The SRAM macros have a typical view alone, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Request and response port, toward the ingress
set request_inputs [get_ports {req_valid req_data[*] rsp_credit}]
set request_outputs [get_ports {req_credit rsp_valid rsp_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $request_inputs
set_load 10 $request_outputs

# Fill and eviction port, toward the AXI unit
set memory_inputs [get_ports {fill_req_credit fill_valid fill_data[*] fill_error evict_grant}]
set memory_outputs [get_ports {fill_req_valid fill_req_line[*] fill_credit evict_req evict_line[*] evict_valid evict_data[*] stat_miss}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $memory_inputs
set_load 10 $memory_outputs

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

# Every partition port is registered on both sides, and the top adds one
# cycle of wire, so 850 ps of each cycle is spent outside the partition.
foreach ports [list $request_inputs $memory_inputs $reset_inputs $scan_inputs] {
    set_input_delay {*}$outside -max 850 $ports
    set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $request_outputs $memory_outputs $scan_outputs] {
    set_output_delay {*}$outside -max 850 $ports
    set_output_delay {*}$outside -min 0 $ports
}
