# Clock tree

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/7_detail.odb
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Put a buffer on every port, so that no port meets logic directly. The
# scan outputs count too, since scan_en is free here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Build a buffer tree on scan_en
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [get_ports $scan_enable_port]
repair_design
set scan_enable_net [[[$block findBTerm $scan_enable_port] getNet] getName]
puts "scan_en drives [llength [get_pins -of_objects [get_nets $scan_enable_net] -filter {direction == input}]] pins after buffering."
read_flow_constraints

# Build the tree. The macros stay on it, so that each macro clock pin
# gets a leaf buffer of its own, balanced with the registers.
source tools/hooks.tcl
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# Find the driving instance of a net, or "" for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find the leaf buffer of each macro clock pin
set macro_leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} {
        continue
    }
    foreach pin [dict get $macro_clock_pins $master] {
        set leaf [net_driver [[$inst findITerm $pin] getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            error "[$inst getName]/$pin has no leaf buffer"
        }
        if {[llength [[[$leaf findITerm Y] getNet] getITerms]] != 2} {
            error "[$leaf getName] drives more than [$inst getName]/$pin"
        }
        lappend macro_leaves $leaf
    }
}

# Clock the macros early. Each leaf buffer moves up one level of the
# tree, onto the net that feeds its former parent, and takes a larger
# size for the longer wire.
foreach leaf [lsort -unique $macro_leaves] {
    set input [$leaf findITerm A]
    set parent [net_driver [$input getNet]]
    set upper_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $upper_net
    replace_cell $leaf $macro_clock_buffer
    puts "[$leaf getName] moves from [[[$parent findITerm Y] getNet] getName] to [$upper_net getName]."
}

# Time the port budgets from the tree's own mean arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Place the tree's cells
detailed_placement
check_placement

# Stitch the scan chains again by clock leaf
source flow/scripts/scan_leaf_stitch.tcl

# Report the tree with its own latencies, and the macros' arrivals
# against the registers' mean
estimate_parasitics -placement
report_clock_skew
report_clock_latency
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
}
puts [format "Registers are clocked at %.1f ps on average at the slow corner." [expr {$total / $count}]]
foreach leaf [lsort -unique $macro_leaves] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            puts [format "%s is clocked at %.1f ps." [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}
report_corners 8_cts

write_db $build/8_cts.odb
