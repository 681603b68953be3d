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

# Place each rail's bumps every bump_pitch in x and y, with the VSS array
# offset by half a pitch both ways. Each bump sits on the strap of its net
# nearest to its place in the array and feeds it at points along the strap
# under the pad.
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
    set first [expr {$bump_first + $shift * $bump_pitch / 2}]
    for {set column $first} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
        lassign [nearest_strap $net_straps $column] x bottom top
        for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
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
