# Global route

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/8_repair.odb
set ::clock_tree_built 1
set ::eco_margin_held 1
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Keep V4 and M5 off the inner strip of each macro's pin edge. There the
# M4 pins end a few nm from the macro's M4 obstruction, and a via on an
# M5 track over a pin breaks the wide-metal spacing to it. Off the strip
# the router steps out on M4 before it changes layer.
set micron [$block getDbUnitsPerMicron]
set strip [expr {round($macro_pin_strip * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            lappend edges [list [$box xMin] [expr {[$box xMin] + $strip}]]
        }
        if {[$pin xMax] == [$box xMax]} {
            lappend edges [list [expr {[$box xMax] - $strip}] [$box xMax]]
        }
    }
    foreach edge [lsort -unique $edges] {
        lassign $edge left right
        foreach layer $macro_pin_strip_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] $left [$box yMin] $right [$box yMax]
        }
    }
}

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

# Route signals on M2 to M6 and the clock trunks on M4 and up
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/9_congestion.rpt -guide_file $build/9_route.guide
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
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_congestion.rpt
puts "Global route after repair: [count_overflow $build/9_congestion.rpt] gcell edges over the adjusted capacity."

estimate_parasitics -global_routing
report_clock_skew
report_design_area
report_corners 9_groute

write_db $build/9_groute.odb
