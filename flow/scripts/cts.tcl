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
if {[info exists hold_port_buffers] && $hold_port_buffers} {
    keep_port_buffers
}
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

# Mean clock arrival of the registers at the slow corner
proc register_mean_arrival {block} {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[dict exists $macro_clock_pins [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}

# Take out the buffer that the tree builder puts between each macro clock
# gate and its one pin. The gate's own drive meets the pin's slew limit,
# and the buffer would only add its delay to the macro's clock.
foreach inst $macros {
    set master [[$inst getMaster] getName]
    foreach pin [dict get $macro_clock_pins $master] {
        set macro_iterm [$inst findITerm $pin]
        set buffer [net_driver [$macro_iterm getNet]]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set gate_net [[$buffer findITerm A] getNet]
        set gate [net_driver $gate_net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set buffer_net [$macro_iterm getNet]
        if {[llength [$buffer_net getITerms]] != 2} {
            error "[$buffer getName] drives more than [$inst getName]/$pin"
        }
        $macro_iterm disconnect
        $macro_iterm connect $gate_net
        puts "[$buffer getName] between [$gate getName] and [$inst getName]/$pin is taken out."
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
    }
}

# Sort the macro clock pins by what drives them: a leaf buffer of the tree,
# or a clock gate of the macro's own
set macro_leaves {}
set macro_gates {}
set macro_pins {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    foreach pin [dict get $macro_clock_pins $master] {
        set driver [net_driver [[$inst findITerm $pin] getNet]]
        if {$driver eq ""} {
            error "[$inst getName]/$pin is driven by a port"
        }
        set driver_master [[$driver getMaster] getName]
        if {[string match ICG* $driver_master]} {
            set output [[$driver findITerm GCLK] getNet]
            if {[llength [$output getITerms]] != 2} {
                error "[$driver getName] drives more than [$inst getName]/$pin"
            }
            lappend macro_gates $driver
        } elseif {[string match BUF* $driver_master]} {
            if {[llength [[[$driver findITerm Y] getNet] getITerms]] != 2} {
                error "[$driver getName] drives more than [$inst getName]/$pin"
            }
            lappend macro_leaves $driver
        } else {
            error "[$inst getName]/$pin is driven by $driver_master, neither a leaf buffer nor a clock gate"
        }
        lappend macro_pins "[$inst getName]/$pin"
    }
}

# Clock the macros early. The tag macro's leaf buffer takes a larger size
# for the longer wire, and the tree builder took each data macro's clock
# gate as a sink beside the registers, so its pin comes the gate's delay
# after them. Move the leaf buffer's or the gate's clock input up the tree,
# one level at a time, until its macro pin leads the registers' mean by
# the margin.
foreach leaf [lsort -unique $macro_leaves] {
    replace_cell $leaf $macro_clock_buffer
}
estimate_parasitics -placement
set register_mean [register_mean_arrival $block]
foreach driver [concat [lsort -unique $macro_leaves] [lsort -unique $macro_gates]] {
    set is_gate [string match ICG* [[$driver getMaster] getName]]
    set clock_input [$driver findITerm [expr {$is_gate ? "CLK" : "A"}]]
    set macro_net [[$driver findITerm [expr {$is_gate ? "GCLK" : "Y"}]] getNet]
    foreach iterm [$macro_net getITerms] {
        if {[$iterm getInst] ne $driver} {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    while 1 {
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set parent [net_driver [$clock_input getNet]]
        if {$arrival <= $register_mean - $macro_clock_lead || $parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            break
        }
        set upper_net [[$parent findITerm A] getNet]
        $clock_input disconnect
        $clock_input connect $upper_net
        puts [format "%s moves up to %s, its macro pin was clocked at %.1f ps." [$driver getName] [$upper_net getName] $arrival]
        estimate_parasitics -placement
    }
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
set register_mean [register_mean_arrival $block]
puts [format "Registers are clocked at %.1f ps on average at the slow corner." $register_mean]
foreach pin_name $macro_pins {
    set pin [get_pins $pin_name]
    puts [format "%s is clocked at %.1f ps, %.1f ps ahead of the registers, slew %.1f ps." $pin_name \
        [get_property $pin arrival_max_rise] [expr {$register_mean - [get_property $pin arrival_max_rise]}] [get_property $pin slew_max_rise]]
}
report_corners 8_cts

write_db $build/8_cts.odb
