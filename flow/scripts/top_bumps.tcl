# Top bump array on the M9 straps

source flow/scripts/setup.tcl
read_db $build/10_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the M9 straps of each supply net
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            dict lappend straps $net_name [list $x [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}]]
        }
    }
    puts "$net_name has [llength [dict get $straps $net_name]] straps on $bump_layer."
}

# Tell whether a square pad lies inside the L, clear of the notch
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
proc pad_inside {x y} {
    global bump_pad die_width die_height
    set half [expr {$bump_pad / 2.0}]
    if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
        return 0
    }
    expr {$x + $half <= $die_width / 2 || $y + $half <= $die_height / 2}
}

# Derive the bump arrays from the partitions' middles, where sign-off draws
# their current. The x pitch is a quarter of the distance between the two
# columns' middles and the y pitch half of that between bank 1's and bank 0's,
# so that a VDD bump stands over the middle of bank 1 and of bank 0, and on
# the line of every middle of the west column.
proc middle {name} {
    global block micron
    set box [[$block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
lassign [middle $bump_column_west] west_x
lassign [middle $bump_lower_bank] east_x lower_y
lassign [middle $bump_upper_bank] - upper_y
set pitch_x [expr {($east_x - $west_x) / 4.0}]
set pitch_y [expr {($upper_y - $lower_y) / 2.0}]
set origin_x [expr {$east_x - floor($east_x / $pitch_x) * $pitch_x}]
set origin_y [expr {$lower_y - floor($lower_y / $pitch_y) * $pitch_y}]
puts [format "Bump pitch %.3f um in x and %.3f um in y, VDD array from (%.3f, %.3f)" $pitch_x $pitch_y $origin_x $origin_y]

# Place each rail's bumps on its array, the VSS array offset by half a pitch
# both ways. Each bump sits on the strap of its net nearest to its place in
# the array and feeds it at points along the strap under the pad.
proc nearest_strap {net_straps x} {
    set best {}
    foreach strap $net_straps {
        if {![llength $best] || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $strap
        }
    }
    return $best
}
set lines {}
set half [expr {$bump_pad / 2.0}]
foreach net_name {VDD VSS} shift {0 1} {
    set net_straps [dict get $straps $net_name]
    set points {}
    set bumps 0
    set first_x [expr {$origin_x + $shift * $pitch_x / 2}]
    set first_y [expr {$origin_y + $shift * $pitch_y / 2}]
    for {set column $first_x} {$column < $die_width} {set column [expr {$column + $pitch_x}]} {
        lassign [nearest_strap $net_straps $column] x bottom top
        for {set y $first_y} {$y < $die_height} {set y [expr {$y + $pitch_y}]} {
            if {![pad_inside $x $y] || $y - $half < $bottom || $y + $half > $top} {
                continue
            }
            incr bumps
            for {set step 0} {$step <= $bump_points} {incr step} {
                set point_y [expr {$y - $half + $step * $bump_pad / $bump_points}]
                lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x $point_y]
            }
        }
    }
    puts "$net_name: $bumps bumps, [llength $points] source points."
    lappend lines "sources.$net_name = \["
    foreach {first_point second_point third_point} $points {
        lappend lines "    [join [lsearch -all -inline -not [list $first_point $second_point $third_point] {}] {, }],"
    }
    lappend lines "\]"
}

set channel [open $build/bumps.toml w]
puts $channel [join $lines \n]
close $channel
puts "Wrote $build/bumps.toml"
