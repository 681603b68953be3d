# Detailed route

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/9_groute.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl

# Place decap and fill in the free sites, so that the router sees them
filler_placement -prefix DECAP_ [concat $decap_cells $fill_cells]
global_connect
check_placement

# Route on the signal layers and record what the router leaves
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/10_route_drc.rpt -verbose 1

# Take away the obstructions on the macro pin strips, which served the
# router alone and would read as shorts against the supply straps
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $macro_pin_strip_layers} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Removed $removed obstructions of the macro pin strips."

write_db $build/10_route.odb
