# asu_bank scan shift constraints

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

# The SRAM macros have a typical view alone, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Scan chains and their enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 10 $scan_outputs

# Functional ports, idle while shifting
set other_inputs [get_ports {rst_n req_valid req_data[*] rsp_credit fill_req_credit fill_valid fill_data[*] fill_error evict_grant}]
set other_outputs [get_ports {req_credit rsp_valid rsp_data[*] fill_req_valid fill_req_line[*] fill_credit evict_req evict_line[*] evict_valid evict_data[*] stat_miss}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $other_inputs
set_load 10 $other_outputs

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

foreach ports [list $scan_inputs $other_inputs] {
    set_input_delay {*}$outside -max 3000 $ports
    set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $scan_outputs $other_outputs] {
    set_output_delay {*}$outside -max 3000 $ports
    set_output_delay {*}$outside -min 0 $ports
}
