# Power grid

source flow/scripts/setup.tcl
read_db $build/3_scan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $grid_script

pdngen
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
