# Top floorplan check

set level asu_top
set settings_file flow/$level.cfg.tcl
set limits_file signoff/$level.limits.toml
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]

set faults 0
proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}
proc pass {text} {
    puts "pass: $text"
}

# A missing input or value stops the check with exit code 2, so that it is
# never taken for a pass, nor for a miss of the floorplan itself.
proc stop {text} {
    global level
    puts "FAIL: $text"
    puts "check_top_floorplan: $level could not be checked"
    exit 2
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}
proc um {value} {
    global micron
    expr {double($value) / $micron}
}
proc box_um {box} {
    format "x %.3f to %.3f, y %.3f to %.3f" [um [lindex $box 0]] [um [lindex $box 2]] [um [lindex $box 1]] [um [lindex $box 3]]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

try {
    # Find the inputs
    if {$placed_def eq ""} {
        stop "no placed DEF given (CHECK_DEF)"
    }
    foreach input [list $settings_file $limits_file $placed_def] {
        if {![file readable $input]} {
            stop "missing input $input"
        }
    }
    if {![info exists ::env(FLOW_HOME)]} {
        stop "FLOW_HOME is not set"
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    puts "Checking $level in $placed_def against $settings_file and $limits_file"

    # Read the settings
    source $settings_file
    foreach name {block_orientations signal_layers clock_layers top_layer pin_layers supply_pin_layer
                  notch_pin_clearance corner_keepout macro_lefs} {
        if {![info exists $name]} {
            stop "no setting $name in $settings_file"
        }
    }

    # Read the routing layers, the die area goal and any channel figure from the limits
    set table ""
    set goals {}
    set routing {}
    set channel_key ""
    set limits [open $limits_file]
    while {[gets $limits line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\[\[\s*([\w.]+)\s*\]\]$} $line -> table]} {
            if {$table eq "goal"} {
                lappend goals {}
            }
            continue
        }
        if {[regexp {^\[\s*([\w.]+)\s*\]$} $line -> table]} {
            continue
        }
        if {![regexp {^(\w+)\s*=\s*("[^"]*"|[^\s#]+)} $line -> key value]} {
            continue
        }
        set value [string trim $value {"}]
        switch -- $table {
            routing {
                dict set routing $key $value
            }
            goal {
                lset goals end [dict replace [lindex $goals end] $key $value]
            }
            limits {
                if {[string match *channel* $key]} {
                    set channel_key "\[limits\] $key"
                    set channel_limit $value
                }
            }
        }
    }
    close $limits
    foreach key {top_layer top_supply_layer} {
        if {![dict exists $routing $key]} {
            stop "no $key under \[routing\] in $limits_file"
        }
    }
    set spec_top_layer [dict get $routing top_layer]
    set spec_supply_layer [dict get $routing top_supply_layer]
    set area_goal ""
    foreach goal $goals {
        if {[dict exists $goal figure] && [dict exists $goal max]} {
            if {[dict get $goal figure] eq "die_area_um2"} {
                set area_goal [dict get $goal max]
            } elseif {[string match *channel* [dict get $goal figure]]} {
                set channel_key "goal [dict get $goal figure]"
                set channel_limit [dict get $goal max]
            }
        }
    }
    if {![string is double -strict $area_goal]} {
        stop "no numeric die_area_um2 goal in $limits_file"
    }

    # Take the specification's 12 um where the limits give no channel figure
    if {$channel_key eq ""} {
        set channel_limit 12.0
        set channel_source "the specification's limit, as $limits_file has no channel figure"
    } else {
        set channel_source "$channel_key in $limits_file"
    }
    if {![string is double -strict $channel_limit]} {
        stop "the channel limit $channel_limit of $channel_key is not a number"
    }
    puts "Limits: routing to $spec_top_layer, supply on $spec_supply_layer, die area at most $area_goal um2,\
channels at most $channel_limit um ($channel_source)"

    # Check the routing layers that the settings give
    set highest [layer_number $spec_top_layer]
    set allowed [concat [split $signal_layers -] [split $clock_layers -] [list $top_layer] $pin_layers]
    set above [lsort -unique [lmap layer $allowed { expr {[layer_number $layer] > $highest ? $layer : [continue]} }]]
    if {[llength $above]} {
        fault "the settings route signals on $above, above $spec_top_layer"
    } else {
        pass "signal layers $signal_layers, clock layers $clock_layers, top layer $top_layer and pin layers\
[join $pin_layers {, }] stop at $spec_top_layer"
    }
    if {$supply_pin_layer ne $spec_supply_layer} {
        fault "the settings put the supply pins on $supply_pin_layer, not on $spec_supply_layer"
    } else {
        pass "the settings put the supply pins on $supply_pin_layer"
    }

    # Read the placed top
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro_lef $macro_lefs {
        if {![file readable $macro_lef]} {
            stop "missing partition view $macro_lef"
        }
        read_lef $macro_lef
    }
    read_def $placed_def
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        stop "no design in $placed_def"
    }
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]

    # Check that the die is an L, a 2a x 2b rectangle less its north-east quarter
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set points [[$block getDieAreaPolygon] getPoints]
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [list [$point getX] [$point getY]]
    }
    if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
        set corners [lrange $corners 0 end-1]
    }
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    set expected [list [list $x0 $y0] [list $x1 $y0] [list $x1 $ym] [list $xm $ym] [list $xm $y1] [list $x0 $y1]]
    set outline [join [lmap corner $corners { format "(%.3f %.3f)" [um [lindex $corner 0]] [um [lindex $corner 1]] }]]
    if {($x0 + $x1) % 2 || ($y0 + $y1) % 2 || [lsort $corners] ne [lsort $expected]} {
        fault "the die $outline is not a rectangle less exactly its north-east quarter"
    } else {
        pass [format "the die is an L of 2a x 2b = %.3f x %.3f um less its north-east quarter of a x b = %.3f x %.3f um" \
            [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um [expr {$x1 - $xm}]] [um [expr {$y1 - $ym}]]]
    }
    set notch [list $xm $ym $x1 $y1]

    # Check the bounding box against the die area goal
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    if {$area > $area_goal} {
        fault [format "the bounding box is %.1f um2, over the die_area_um2 goal of %s um2" $area $area_goal]
    } else {
        pass [format "the bounding box is %.1f um2, within the die_area_um2 goal of %s um2" $area $area_goal]
    }

    # Sort the signal ports by the edge that they belong on
    set clearance [expr {round($notch_pin_clearance * $micron)}]
    set sides {}
    set widths {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies $bterm
            continue
        }
        if {[string match plane_* $name]} {
            set side south
            if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                stop "the plane port $name has no bit index"
            }
            dict incr widths $bus
        } elseif {[string match axi_* $name]} {
            set side notch
        } elseif {[string match ring_* $name] || [string match scan_* $name] || $name in {clk rst_n}} {
            set side west
        } else {
            set side none
        }
        dict lappend sides $side $bterm
    }

    # Check that each pin lies on its edge
    set bounds [dict create south "the south edge" notch "the notch's south-facing edge" west "the west edge"]
    foreach side {south notch west} {
        set misplaced {}
        set count 0
        foreach bterm [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}] {
            incr count
            set bpins [$bterm getBPins]
            if {![llength $bpins]} {
                lappend misplaced "[$bterm getName] has no pin"
                continue
            }
            foreach bpin $bpins {
                set box [$bpin getBBox]
                set px1 [$box xMin]
                set py1 [$box yMin]
                set px2 [$box xMax]
                set py2 [$box yMax]
                switch $side {
                    south { set on_edge [expr {$py1 == $y0 && $px1 >= $x0 && $px2 <= $x1}] }
                    notch { set on_edge [expr {$py2 <= $ym && $ym - $py2 <= $clearance && $px1 >= $xm && $px2 <= $x1}] }
                    west { set on_edge [expr {$px1 == $x0 && $py1 >= $y0 && $py2 <= $y1}] }
                }
                if {!$on_edge} {
                    lappend misplaced [format "%s at %s" [$bterm getName] [box_um [list $px1 $py1 $px2 $py2]]]
                }
            }
        }
        if {!$count} {
            fault "no port belongs on [dict get $bounds $side]"
        } elseif {[llength $misplaced]} {
            fault "[llength $misplaced] of $count pins are off [dict get $bounds $side], such as [join [lrange $misplaced 0 2] {; }]"
        } else {
            pass "$count pins lie on [dict get $bounds $side]"
        }
    }
    if {[dict exists $sides none]} {
        set names [lmap bterm [dict get $sides none] { $bterm getName }]
        fault "[llength $names] ports belong on no edge, such as [lrange $names 0 4]"
    }

    # Check the plane order along the south edge. Each plane bus holds one
    # eighth of its bits for every plane, plane 0 in the lowest.
    set planes 8
    set west_end {}
    set east_end {}
    set plane_pins {}
    foreach bterm [expr {[dict exists $sides south] ? [dict get $sides south] : {}}] {
        regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit
        set width [dict get $widths $bus]
        if {$width % $planes} {
            stop "$bus has $width bits, not a multiple of $planes planes"
        }
        set plane [expr {$bit / ($width / $planes)}]
        dict incr plane_pins $plane
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {![dict exists $west_end $plane] || [$box xMin] < [dict get $west_end $plane]} {
                dict set west_end $plane [$box xMin]
            }
            if {![dict exists $east_end $plane] || [$box xMax] > [dict get $east_end $plane]} {
                dict set east_end $plane [$box xMax]
            }
        }
    }
    set crossings {}
    set missing {}
    for {set plane 0} {$plane < $planes} {incr plane} {
        if {![dict exists $plane_pins $plane]} {
            lappend missing $plane
            continue
        }
        puts [format "Plane %d: %d pins from x %.3f to %.3f um" $plane [dict get $plane_pins $plane] \
            [um [dict get $west_end $plane]] [um [dict get $east_end $plane]]]
        set next [expr {$plane + 1}]
        if {$next < $planes && [dict exists $west_end $next] && [dict get $east_end $plane] >= [dict get $west_end $next]} {
            lappend crossings [format "plane %d reaches x %.3f um, east of the first pin of plane %d at x %.3f um" \
                $plane [um [dict get $east_end $plane]] $next [um [dict get $west_end $next]]]
        }
    }
    if {[llength $missing]} {
        fault "planes [join $missing {, }] have no pins on the south edge"
    } elseif {[llength $crossings]} {
        fault "[llength $crossings] of [expr {$planes - 1}] neighbouring planes overlap along the south edge: [join $crossings {; }]"
    } else {
        pass "the plane pins run in plane order from west to east"
    }

    # Check each partition's placement, status and orientation
    set partitions [dict keys $block_orientations]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getName] ni $partitions} {
            fault "the block [$inst getName] has no orientation in the settings"
        }
    }
    foreach {name orientation} $block_orientations {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "the partition $name is missing"
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set boxes $name $corners
        set problems {}
        if {![[$inst getMaster] isBlock]} {
            lappend problems "is not a block"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "is [string tolower [$inst getPlacementStatus]], not fixed"
        }
        if {[$inst getOrient] ne $orientation} {
            lappend problems "is turned [$inst getOrient], not $orientation"
        }
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
            lappend problems "reaches outside the die"
        }
        if {[overlaps $corners $notch]} {
            lappend problems "reaches into the notch"
        }
        if {[llength $problems]} {
            fault "$name [join $problems {, }] ([box_um $corners])"
        } else {
            pass "$name is fixed at [box_um $corners], $orientation, inside the L"
        }
    }

    # Measure the channel between every two partitions that face each other
    # with no third one between them
    set names [dict keys $boxes]
    set facing 0
    foreach first $names {
        foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
            lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
            lassign [dict get $boxes $second] bx1 by1 bx2 by2
            set span_x [list [expr {max($ax1, $bx1)}] [expr {min($ax2, $bx2)}]]
            set span_y [list [expr {max($ay1, $by1)}] [expr {min($ay2, $by2)}]]
            if {[lindex $span_x 0] < [lindex $span_x 1] && [lindex $span_y 0] >= [lindex $span_y 1]} {
                set strip [list [lindex $span_x 0] [lindex $span_y 1] [lindex $span_x 1] [lindex $span_y 0]]
                set direction "north-south"
            } elseif {[lindex $span_y 0] < [lindex $span_y 1] && [lindex $span_x 0] >= [lindex $span_x 1]} {
                set strip [list [lindex $span_x 1] [lindex $span_y 0] [lindex $span_x 0] [lindex $span_y 1]]
                set direction "east-west"
            } else {
                continue
            }
            set between [lmap other $names { expr {$other ni [list $first $second] && [overlaps [dict get $boxes $other] $strip] ? $other : [continue]} }]
            if {[llength $between]} {
                continue
            }
            incr facing
            set gap [expr {$direction eq "north-south" ? [lindex $strip 3] - [lindex $strip 1] : [lindex $strip 2] - [lindex $strip 0]}]
            set text [format "channel %s to %s (%s) is %.3f um" $first $second $direction [um $gap]]
            if {[um $gap] > $channel_limit + 1e-6} {
                fault "$text, wider than $channel_limit um"
            } else {
                pass "$text, at most $channel_limit um"
            }
        }
    }
    if {!$facing} {
        fault "no two partitions face each other"
    }

    # Check the layers of the top's signal pins and of the partitions' signal pins
    set on_layer {}
    foreach side {south notch west none} {
        foreach bterm [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict lappend on_layer [[$box getTechLayer] getName] [$bterm getName]
                }
            }
        }
    }
    foreach master [lsort -unique [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getMaster] : [continue]} }]] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        dict lappend on_layer [$layer getName] "[$master getName]/[$mterm getName]"
                    }
                }
            }
        }
    }
    set high_pins {}
    dict for {layer names} $on_layer {
        puts "Signal pin shapes on $layer: [llength $names]"
        if {[layer_number $layer] > $highest} {
            lappend high_pins "[llength $names] on $layer, such as [lindex $names 0]"
        }
    }
    if {![dict size $on_layer]} {
        fault "no signal pin shapes found"
    } elseif {[llength $high_pins]} {
        fault "signal pins lie above $spec_top_layer: [join $high_pins {; }]"
    } else {
        pass "every signal pin of the top and of the partitions lies at or below $spec_top_layer"
    }

    # Check the supply pins
    set kinds {}
    set off_layer {}
    foreach bterm $supplies {
        dict incr kinds [$bterm getSigType]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $spec_supply_layer} {
                    lappend off_layer "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {![dict exists $kinds POWER] || ![dict exists $kinds GROUND]} {
        fault "the top lacks a power or a ground pin ([llength $supplies] supply pins)"
    } elseif {[llength $off_layer]} {
        fault "[llength $off_layer] supply pin shapes are off $spec_supply_layer, such as [lindex $off_layer 0]"
    } else {
        pass "the [llength $supplies] supply pins ([join [lmap bterm $supplies { $bterm getName }] {, }]) lie on $spec_supply_layer"
    }

    # Read the layers of the routed signal nets from the DEF, vias by their top layer
    set via_top {}
    foreach via [$tech getVias] {
        dict set via_top [$via getName] [[$via getTopLayer] getName]
    }
    foreach via [$block getVias] {
        dict set via_top [$via getName] [[$via getTopLayer] getName]
    }
    set routed_layers {}
    set routed_nets 0
    set section ""
    set statement {}
    set channel [open $placed_def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(NETS|SPECIALNETS) } $line -> section]} {
            continue
        }
        if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq ""} {
            continue
        }
        lappend statement {*}[regexp -all -inline {\S+} $line]
        if {[lindex $statement end] ne ";"} {
            continue
        }
        set use [lsearch -exact $statement USE]
        set power [expr {$use >= 0 && [lindex $statement $use+1] in {POWER GROUND}}]
        set route [lsearch -regexp $statement {^(ROUTED|FIXED|COVER|NOSHIELD)$}]
        if {!$power && $route >= 0} {
            incr routed_nets
            foreach token [lrange $statement $route end] {
                if {[regexp {^M\d+$} $token]} {
                    dict incr routed_layers $token
                } elseif {[dict exists $via_top $token]} {
                    dict incr routed_layers [dict get $via_top $token]
                }
            }
        }
        set statement {}
    }
    close $channel
    set high_wires [lmap layer [dict keys $routed_layers] { expr {[layer_number $layer] > $highest ? $layer : [continue]} }]
    if {[llength $high_wires]} {
        fault "signal wires or vias reach [lsort $high_wires], above $spec_top_layer"
    } elseif {$routed_nets} {
        pass "the $routed_nets routed signal nets use [lsort -dictionary [dict keys $routed_layers]], at or below $spec_top_layer"
    } else {
        pass "no signal net is routed yet, so no signal wire lies above $spec_top_layer"
    }

    # Check the blockages in the notch's inner corner and the column's east channel
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq "NULL"} {
            set box [$blockage getBBox]
            lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach name {u_bank0 u_bank2 u_bank3} {
        if {![dict exists $boxes $name]} {
            stop "no $name to derive the corner blockages from"
        }
    }
    set keepout [expr {round($corner_keepout * $micron)}]
    set corner_boxes [list \
        [list [lindex [dict get $boxes u_bank2] 2] [lindex [dict get $boxes u_bank0] 3] [expr {$xm + $keepout}] $ym] \
        [list [lindex [dict get $boxes u_bank2] 2] $ym $xm [lindex [dict get $boxes u_bank3] 1]]]
    foreach wanted $corner_boxes {
        lassign $wanted wx1 wy1 wx2 wy2
        set covered 0
        foreach found $blockages {
            lassign $found fx1 fy1 fx2 fy2
            if {$fx1 <= $wx1 && $fy1 <= $wy1 && $fx2 >= $wx2 && $fy2 >= $wy2} {
                set covered 1
            }
        }
        if {$covered} {
            pass "a placement blockage covers [box_um $wanted]"
        } else {
            fault "no placement blockage covers [box_um $wanted]"
        }
    }

    # Count the top's cells in those areas. Taps are placed at the floorplan
    # in every row, and fill after routing, so both are counted apart.
    set intruders {}
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inside 0
        foreach wanted $corner_boxes {
            if {[overlaps $corners $wanted]} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr physical
        } else {
            lappend intruders [$inst getName]
        }
    }
    # Soft blockages steer global placement only, and repair puts the
    # buses' repeaters there, so the count is reported, not judged. The
    # global route's usage of the corner is the measure.
    puts "Cells in the corner blockages: [llength $intruders], such as [lrange $intruders 0 4], besides $physical taps and fill cells"
} on error {message} {
    stop "the check stopped: $message"
}

if {$faults} {
    puts "check_top_floorplan: $level FAILED, $faults faults"
    exit 1
}
puts "check_top_floorplan: $level passed"
exit 0
