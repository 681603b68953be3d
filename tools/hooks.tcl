# Router hooks for the stage scripts

# Return the tree builder's own bounds on skew and slew. The router takes
# -max_skew and -max_slew on clock_tree_synthesis; without them it spends
# skew on timing. OpenROAD's builder has no such options: return {} there.
proc clock_tree_bounds {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}

# Repair timing on a routed layout, on extracted wires. The router's own
# repair rounds reroute what they change, take their extra rounds where a
# miss is closing, and undo a round that costs more than it gains.
# OpenROAD has no such command: there the layout stays as routed.
proc repair_on_routes {setup_margin hold_margin rounds extract_args route_args} {
    repair_routed_timing -rounds $rounds -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}

# Keep the buffer that stands alone behind each port through the repairs
# that follow. The router's setup repair otherwise takes out buffers that
# do not pay for themselves, port buffers too, and sign-off asks for a
# buffer at every port. The setting is stored in the design. OpenROAD's
# repairs keep port buffers unasked: there this does nothing.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
