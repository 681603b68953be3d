# Antennas, fill and the final database

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/10_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]

# Repair timing on the routed layout where the level asks for it: on
# extracted wires, with the router rerouting what changes, in rounds that
# are undone where they cost (the router's hook). Decap and fill are taken
# out first to give the repair room, and laid again in the gaps it leaves.
if {[info exists routed_repair] && [dict size $routed_repair]} {
    source tools/hooks.tcl
    set_dont_use $dont_use_cells
    unset_dont_use $hold_cells
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match DECAP_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Took out $removed decap and fill cells for the repair."
    lassign [split $signal_layers -] bottom_layer top_layer
    repair_on_routes [dict get $routed_repair setup_margin] [dict get $routed_repair hold_margin] \
        [dict get $routed_repair rounds] [list -ext_model_file $platform/rcx_patterns.rules] \
        [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    filler_placement -prefix DECAP_ [concat $decap_cells $fill_cells]
    global_connect
    check_placement
}

# Check antennas, and repair and route again where any are found. The
# platform's technology LEF states no antenna rules, so none are expected.
set antennas [check_antennas -report_file $build/10_antenna.rpt]
if {$antennas > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer
    set antennas [check_antennas -report_file $build/10_antenna.rpt]
}
puts "Antenna violations: $antennas"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Check the routing afresh
drt::check_drc -output_file $build/10_final_drc.rpt
set drc_count 0
set drc_report [open $build/10_final_drc.rpt]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $drc_report
puts "Routing violations: $drc_count"

# Write the database, the DEF and the netlist before any extraction,
# which would drop the router's patches
write_db $build/10_final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract and time the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew
report_design_area
set lines [report_corners 10_final]
lappend lines {*}[report_eco_margin 10_final]

# Count the cells, leaving out taps and fill, and the SLVT share
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
lappend lines [format "%d cells, %.1f um2, SLVT share %.1f%%" $cells [expr {$cell_area / $micron / $micron}] [expr {100.0 * $slvt / $cells}]]
lappend lines [format "core %.1f um2, antenna violations %d, routing violations %d" $core_area $antennas $drc_count]
set summary [open $build/10_final_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
