# Top global route

source flow/scripts/setup.tcl
source flow/scripts/top_corners.tcl
read_db $build/8_repair.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Count the congested places in the router's report
proc count_overflow {file} {
    set count 0
    if {[file exists $file]} {
        set report [open $file]
        foreach line [split [read $report] \n] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $report
    }
    return $count
}

# Route signals on M2 to M7 and the clock trunks on M4 and up, and report
# the tightest place, which is expected where bank 2's and bank 3's buses
# turn from the column's east channel into the AXI unit's band
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -verbose -congestion_report_file $build/9_congestion.rpt -guide_file $build/9_route.guide
puts "Global route: [count_overflow $build/9_congestion.rpt] gcell edges over the adjusted capacity."

# Time on the global routes and repair what they cost
estimate_parasitics -global_routing
report_corners 9_groute_before
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Give the slack that the top keeps beyond its margin to power: the
# repeaters of the buses between the partitions draw most of the top's own
# power, and most of them have slack to spare. Repair hold again after it.
repair_timing -recover_power 100 -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_congestion.rpt
puts "Global route after repair: [count_overflow $build/9_congestion.rpt] gcell edges over the adjusted capacity."

estimate_parasitics -global_routing
report_clock_skew
report_design_area
report_partition_clocks slow
report_corners 9_groute

write_db $build/9_groute.odb
