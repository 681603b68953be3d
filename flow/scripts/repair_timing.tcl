# Timing repair after the clock tree

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/8_cts.odb

# Read the constraints again with the tree built, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
set ::eco_margin_held 1
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corners 8_repair_before
report_eco_gates 8_repair_before

# Repair slew and load, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Place the new cells
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_skew
report_corners 8_repair

write_db $build/8_repair.odb
