# Top clock tree

source flow/scripts/setup.tcl
source flow/scripts/top_corners.tcl
read_db $build/7_detail.odb
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Put a buffer on every port, so that no port meets a partition pin or
# logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Build a buffer tree on scan_en
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [get_ports $scan_enable_port]
repair_design
set scan_enable_net [[[$block findBTerm $scan_enable_port] getNet] getName]
puts "scan_en drives [llength [get_pins -of_objects [get_nets $scan_enable_net] -filter {direction == input}]] pins after buffering."
read_flow_constraints

# List the sinks of each clock before the tree
foreach clock {clk ring_clk} {
    set net [[$block findBTerm $clock] getNet]
    puts "$clock drives [llength [$net getITerms]] pins before the tree."
}

# Build both trees. The partitions' clock pins are sinks whose views give
# their internal tree delay, and the builder balances their leaf clocks
# against the top's own registers.
source tools/hooks.tcl
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# Time the port budgets from the tree's own mean arrival
set ::clock_tree_built 1
read_flow_constraints

# Place the tree's cells
detailed_placement
check_placement

# Stitch the scan chains again by clock leaf
source flow/scripts/scan_leaf_stitch.tcl

# Report the trees and the partitions' leaf clocks against the top's
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_partition_clocks slow
report_corners 8_cts

write_db $build/8_cts.odb
