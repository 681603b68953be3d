# Top placement report

source flow/scripts/setup.tcl
read_db $build/7_detail.odb
read_constraints $constraints
source $platform/setRC.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lines {}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

# Measure the L by its corners
proc polygon_area {polygon} {
    global micron
    set points [$polygon getPoints]
    set twice 0.0
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x1 y1
        lassign $next x2 y2
        set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
    }
    expr {abs($twice) / 2 / $micron / $micron}
}
set die_points [lmap point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    format "(%.3f %.3f)" [expr {double($x) / $micron}] [expr {double($y) / $micron}]
}]
set die_area [polygon_area [$block getDieAreaPolygon]]
say "Die outline [join $die_points { }]"
say [format "Die area %.1f um2" $die_area]

# Find the inner corner of the L, under the notch
set notch_corner [lindex [lsort -integer -index 1 [lmap point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    expr {$x > 0 && $y > 0 && $x < [[$block getDieArea] xMax] && $y < [[$block getDieArea] yMax] ? $point : [continue]}
}]] 0]
lassign $notch_corner notch_x notch_y

# List the partitions and the channels between them
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    say [format "%-9s %-11s %-2s x %.3f to %.3f, y %.3f to %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
        [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
proc edge {name side} {
    global block micron
    expr {double([[[$block findInst $name] getBBox] $side]) / $micron}
}
foreach {lower upper} {u_ingress u_bank2 u_bank2 u_bank3 u_bank1 u_bank0} {
    say [format "Channel %s to %s: %.3f um" $lower $upper [expr {[edge $upper yMin] - [edge $lower yMax]}]]
}
say [format "Channel u_ingress to u_bank1: %.3f um" [expr {[edge u_bank1 xMin] - [edge u_ingress xMax]}]]
say [format "Channel east of bank 2: %.3f um" [expr {double($notch_x) / $micron - [edge u_bank2 xMax]}]]
say [format "Routing margin under u_bank1: %.3f um" [edge u_bank1 yMin]]
say [format "AXI unit band over u_bank0: %.3f um" [expr {double($notch_y) / $micron - [edge u_bank0 yMax]}]]

# Count the pins on each edge of the L
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[$bterm getBPins] getBBox]
    if {[$box yMin] == 0} {
        set side south
    } elseif {[$box xMin] == 0} {
        set side west
    } elseif {abs([$box yMax] - $notch_y) <= round($notch_pin_clearance * $micron) && [$box xMin] >= $notch_x} {
        set side notch
    } else {
        set side elsewhere
    }
    regsub {\[\d+\]$} [$bterm getName] {} bus
    dict set buses $side $bus 1
    dict incr sides $side
}
foreach side [lsort [dict keys $sides]] {
    say [format "Pins on the %s edge: %d (%s)" $side [dict get $sides $side] [join [lsort [dict keys [dict get $buses $side]]] { }]]
}

# Sum the areas of cells, taps and partitions
set cell_area 0.0
set tap_area 0.0
set block_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
say [format "Top cells %d, %.1f um2; taps %.1f um2; partitions %.1f um2" $cells $cell_area $tap_area $block_area]
say [format "SLVT cells %d, %.1f%% of the top's cells" $slvt [expr {100.0 * $slvt / $cells}]]
say [format "Utilization over the L %.1f%% (cells, taps and partitions over the die)" \
    [expr {100 * ($cell_area + $tap_area + $block_area) / $die_area}]]
say [format "Top cells and taps over the die outside the partitions %.1f%%" \
    [expr {100 * ($cell_area + $tap_area) / ($die_area - $block_area)}]]

# Locate the top's own units by the centre of their cells
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend units $unit [list $x $y]
}
foreach unit [lsort [dict keys $units]] {
    set points [dict get $units $unit]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    say [format "%-18s %5d cells, centre x %.1f y %.1f, spread x %.1f to %.1f, y %.1f to %.1f" $unit [llength $points] \
        [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}] \
        [expr {double([tcl::mathfunc::min {*}$xs]) / $micron}] [expr {double([tcl::mathfunc::max {*}$xs]) / $micron}] \
        [expr {double([tcl::mathfunc::min {*}$ys]) / $micron}] [expr {double([tcl::mathfunc::max {*}$ys]) / $micron}]]
}

# Functional setup at the slow corner, with ideal clocks and the
# partitions' views. Shift mode is timed from the clock tree stage on,
# because scan_en has no buffer tree before it and its paths would read
# nanoseconds late here.
estimate_parasitics -placement
with_output_to_variable summary {
    report_worst_slack -max
    report_tns
}
foreach line [split [string trim $summary] \n] {
    say "func $line"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build/7_detail_endpoints.rpt
report_checks -path_delay max -path_group clk -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $build/7_detail_clk_paths.rpt

# Route globally for a first look at the channels, without keeping the
# routes
set_routing_layers -signal $signal_layers
with_output_to_variable routing {
    global_route -verbose -allow_congestion -congestion_report_file $build/7_detail_congestion.rpt
}
foreach line [split $routing \n] {
    if {[regexp {^Total\s} $line] || [string match *GRT-9011* $line]} {
        say [string trim $line]
    }
}

set channel [open $build/7_detail_report.txt w]
puts $channel [join $lines \n]
close $channel
