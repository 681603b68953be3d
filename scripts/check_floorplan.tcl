# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set placed_def $::env(CHECK_DEF)
set floorplan_def [file join [file dirname $placed_def] 3_scan.def]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl

set faults 0
proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}
proc pass {text} {
    puts "pass: $text"
}

# Take the top routing layer from the level's locked limits
set limits [open signoff/$level.limits.toml]
set spec_top_layer ""
set spec_supply_layer ""
while {[gets $limits line] >= 0} {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> spec_top_layer
    regexp {^top_supply_layer\s*=\s*"(\w+)"} $line -> spec_supply_layer
}
close $limits
puts "Checking $level in $placed_def against top layer $spec_top_layer"

# Check the routing layers that the settings allow
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}
set limit [layer_number $spec_top_layer]
set allowed [concat [split $signal_layers -] [list $top_layer] $pin_layers]
set above [lmap layer $allowed { expr {[layer_number $layer] > $limit ? $layer : [continue]} }]
if {[llength $above]} {
    fault "the settings allow [lsort -unique $above] above $spec_top_layer"
} else {
    pass "signal and pin layers stay at or below $spec_top_layer"
}
if {[layer_number $supply_pin_layer] > [layer_number $spec_supply_layer]} {
    fault "supply pins on $supply_pin_layer lie above $spec_supply_layer"
} else {
    pass "supply pins on $supply_pin_layer stay at or below $spec_supply_layer"
}

# Read the placed level
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
    read_lef $macro_lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global micron
    expr {double($value) / $micron}
}

# Check the utilization at the floorplan, from the components of its DEF
set used 0.0
set channel [open $floorplan_def]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $channel
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {$used / $core_area}]
if {$utilization eq ""} {
    puts [format "note: no utilization target at this level; %.3f of the core's bounding box at the floorplan" $measured]
} elseif {[info exists core_size] && [llength $core_size]} {
    # A held outline was sized by the starting utilization when it was
    # fixed. Cells added since fill it further, so the outline must be no
    # looser than the starting utilization, and the figure is reported.
    if {$measured < $utilization - $utilization_tolerance} {
        fault [format "utilization at the floorplan is %.3f in the held outline, under the starting %.2f by more than %.2f" $measured $utilization $utilization_tolerance]
    } else {
        pass [format "utilization at the floorplan is %.3f in the held outline, from the starting %.2f (%+.3f)" $measured $utilization [expr {$measured - $utilization}]]
    }
} elseif {abs($measured - $utilization) > $utilization_tolerance} {
    fault [format "utilization at the floorplan is %.3f, target %.2f within %.2f" $measured $utilization $utilization_tolerance]
} else {
    pass [format "utilization at the floorplan is %.3f, target %.2f" $measured $utilization]
}

# Check each macro's halo, and that its pins face at least a channel of rows
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}
foreach macro $macros {
    set name [$macro getName]
    lassign [box_of $macro] x1 y1 x2 y2
    set halo [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    set intruders [lmap cell $cells { expr {[overlaps [box_of $cell] $halo] ? [$cell getName] : [continue]} }]
    if {[llength $intruders]} {
        fault "[llength $intruders] cells lie in the halo of $name, such as [lindex $intruders 0]"
    } else {
        pass "the halo of $name is free"
    }

    if {$macro_channel <= 0} {
        continue
    }

    # Find the side that holds the signal pins, as placed
    set sides {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set centre_x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
        set centre_y [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
        set gaps [list west [expr {$centre_x - $x1}] east [expr {$x2 - $centre_x}] south [expr {$centre_y - $y1}] north [expr {$y2 - $centre_y}]]
        dict incr sides [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    }
    set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]

    # Measure the free core in front of that side
    switch $side {
        west { set front [list [expr {$x1 - $macro_channel}] $y1 $x1 $y2] }
        east { set front [list $x2 $y1 [expr {$x2 + $macro_channel}] $y2] }
        south { set front [list $x1 [expr {$y1 - $macro_channel}] $x2 $y1] }
        north { set front [list $x1 $y2 $x2 [expr {$y2 + $macro_channel}]] }
    }
    lassign $front fx1 fy1 fx2 fy2
    set blocked [expr {$fx1 < [um [$core xMin]] - 1e-6 || $fy1 < [um [$core yMin]] - 1e-6 || $fx2 > [um [$core xMax]] + 1e-6 || $fy2 > [um [$core yMax]] + 1e-6}]
    foreach other $macros {
        if {$other ne $macro && [overlaps [box_of $other] $front]} {
            set blocked 1
        }
    }
    if {$blocked} {
        fault "the pins of $name ([$macro getOrient]) face $side into the core edge or another macro"
    } else {
        pass "the pins of $name ([$macro getOrient]) face $side into $macro_channel um of rows"
    }
}

# Check that every port lies on the edge that the settings give it
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set misplaced {}
set counted 0
foreach {edge start end patterns} $pin_regions {
    foreach port $ports {
        set wanted [expr {$port in $patterns}]
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        incr counted
        set pin [[[$block findBTerm $port] getBPins] getBBox]
        set on_edge [dict create \
            bottom [expr {[$pin yMin] == [$die yMin]}] \
            top [expr {[$pin yMax] == [$die yMax]}] \
            left [expr {[$pin xMin] == [$die xMin]}] \
            right [expr {[$pin xMax] == [$die xMax]}]]
        if {![dict get $on_edge $edge]} {
            lappend misplaced "$port off the $edge edge"
        }
    }
}
if {[llength $misplaced]} {
    fault "[llength $misplaced] pins are on the wrong edge, such as [lindex $misplaced 0]"
} else {
    pass "$counted pins lie on their edges"
}

# Follow each scan chain from scan_in to scan_out
set scan_flops [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set stitched 0
set chains 0
foreach chain $scan_chains {
    lassign $chain clock index
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set reached_out 0
    for {set step 0} {$step <= [llength $scan_flops] + 1} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [[$iterm getInst] findITerm QN]
            } elseif {[[$iterm getMTerm] getName] eq "A" && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
                set next [[$iterm getInst] findITerm Y]
            }
        }
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$index\]"] >= 0} {
            set reached_out 1
            break
        }
        if {$next eq "" || [$next getNet] eq "NULL"} {
            break
        }
        if {[[$next getMTerm] getName] eq "QN"} {
            incr length
        }
        set net [$next getNet]
    }
    if {$reached_out && $length > 0} {
        pass "chain $index runs through $length scan flops from scan_in\[$index\] to scan_out\[$index\]"
        incr chains
        incr stitched $length
    } else {
        fault "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
}
if {$chains != [llength $scan_chains]} {
    fault "$chains chains found, [llength $scan_chains] expected"
} elseif {$stitched != [llength $scan_flops]} {
    fault "the chains hold $stitched of [llength $scan_flops] scan flops"
} else {
    pass "$chains chains hold all [llength $scan_flops] scan flops"
}

if {$faults} {
    puts "check_floorplan: $level FAILED, $faults faults"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
