# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the placed standard cells and the registers of each control region
set cell_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend cell_points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Find k centres of a set of points by Lloyd's method, started from
# quantiles along the longer side, so that the result is repeatable
proc cluster_centres {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance ""
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n == 0} {
                continue
            }
            set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
            if {$centre ne [lindex $centres $k]} {
                lset centres $k $centre
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    return $centres
}

# Grid clusters: one at the middle of the cells of each tile that holds
# enough of them, so that no cell is far from one
lassign $spare_tile tile_x tile_y
set tile_x [expr {round($tile_x * $micron)}]
set tile_y [expr {round($tile_y * $micron)}]
set tiles {}
foreach point $cell_points {
    lassign $point x y
    dict lappend tiles [list [expr {($x - [$core xMin]) / $tile_x}] [expr {($y - [$core yMin]) / $tile_y}]] $point
}
set clusters {}
foreach key [lsort [dict keys $tiles]] {
    set points [dict get $tiles $key]
    if {[llength $points] < $spare_tile_min_cells} {
        continue
    }
    lappend clusters [list grid [lindex [cluster_centres $points 1] 0] $spare_grid_cells $spare_clock_port]
}
set grid_count [llength $clusters]

# Control clusters: centres of the registers of each control region
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
foreach {region included excluded count} $spare_control_regions {
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && [matches_any $name $included] && ![matches_any $name $excluded]} {
            lassign [$inst getLocation] x y
            lappend points [list $x $y]
        }
    }
    if {[llength $points] < $count} {
        error "control region $region has [llength $points] registers, fewer than its $count clusters"
    }
    set clock_port $spare_clock_port
    if {[info exists spare_region_clocks] && [dict exists $spare_region_clocks $region]} {
        set clock_port [dict get $spare_region_clocks $region]
    }
    foreach centre [cluster_centres $points $count] {
        lappend clusters [list $region $centre $spare_control_cells $clock_port]
    }
}

# Find the nets that spare flops join
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster $spare_tie_cell]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Create each cluster's cells in a block of rows around its centre, with
# every input on a tie cell of the cluster. Detailed placement makes the
# places legal.
set index 0
set created 0
set report {}
set kept {}
foreach cluster $clusters {
    lassign $cluster purpose centre cells clock_port
    set clock_net [[$block findBTerm $clock_port] getNet]
    lassign $centre cx cy
    set name [format "spare_c%02d" $index]
    incr index

    set masters {}
    foreach {master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spare cells"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend masters $master
        }
    }
    set width [expr {round($spare_cluster_width * $micron)}]
    set x0 [expr {$cx - $width / 2}]
    set rows [expr {int(ceil([tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]] / double($width)))}]
    set y [expr {$cy - $rows * $row_height / 2}]
    set x $x0

    set ties {}
    set tie_pins 0
    set number 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master "${name}_$number"]
        incr number
        if {$x + [$master getWidth] > $x0 + $width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set flop [string match SDFH* [$master getName]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$mterm getName]
            if {$flop && $pin eq "SE"} {
                $iterm connect $scan_enable
                continue
            }
            if {$flop && $pin eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {$flop && $pin eq "SI"} {
                continue
            }
            if {$tie_pins % $spare_tie_fanout == 0} {
                set tie_name "${name}_tie[llength $ties]"
                set tie [odb::dbInst_create $block $tie_master $tie_name]
                $tie setLocation $cx $cy
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block "${name}_tienet[llength $ties]"]
                [$tie findITerm L] connect $tie_net
                lappend ties $tie
                lappend kept $tie $tie_net
            }
            $iterm connect $tie_net
            incr tie_pins
        }
        if {!$flop} {
            lappend kept $inst
        }
        incr created
    }
    lappend report [format "%s %-14s at %.1f %.1f um: %d cells, %d tie cells" $name $purpose \
        [expr {double($cx) / $micron}] [expr {double($cy) / $micron}] $number [llength $ties]]
}
global_connect

# Keep the spare gates, tie cells and tie nets through repair. The spare
# flops stay free, since the tree builder must take them as sinks.
foreach object $kept {
    $object setDoNotTouch 1
}
puts [join $report \n]
puts "Created $created spare cells in $grid_count grid clusters and [expr {[llength $clusters] - $grid_count}] control clusters."
