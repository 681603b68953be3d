# Routing of the rewired nets alone

source flow/scripts/setup.tcl
source eco/eco_settings.tcl

# Read the rewired layout from its DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
    read_lef $macro_lef
}
read_def $build/eco_mapped.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set held_nets {}

set channel [open $build/eco_nets.txt]
set touched {}
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# Hold every other net as it is: its wires and vias become special wiring,
# which the router passes around and never moves
proc hold_wiring {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
# Keep V4 and M5 off the macro pin strips, as the base's routing did
set micron_units [$block getDbUnitsPerMicron]
set strip [expr {round($macro_pin_strip * $micron_units)}]
set tech [ord::get_db_tech]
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

set held 0
set free 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        incr free
        continue
    }
    hold_wiring $net
    dict set held_nets [$net getName] $net
    incr held
}
puts "$held nets are held as they are; $free rewired nets are routed."

# Read the places of the violations in the router's report, widened by
# a margin, and the held nets that have wires or vias there
proc reported_boxes {file margin} {
    global micron
    set boxes {}
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
                expr {round($value * $micron)}
            }]
        }
    }
    close $report
    return $boxes
}
proc held_nets_in {boxes} {
    global held_nets eco_layer_names
    set found {}
    dict for {name net} $held_nets {
        if {[$net getSigType] ne "SIGNAL" || [string match clknet* $name]} {
            continue
        }
        set near 0
        set low 1
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set layer [[[$box getTechVia] getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer ni $eco_layer_names} {
                    set low 0
                }
                foreach area $boxes {
                    lassign $area x1 y1 x2 y2
                    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                        set near 1
                    }
                }
            }
        }
        if {$near && $low} {
            dict set found $name 1
        }
    }
    dict keys $found
}

# Read the nets that the router's report names
proc reported_nets {file} {
    set nets {}
    set report [open $file]
    foreach line [split [read $report] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
    }
    close $report
    dict keys $nets
}

# Route the rewired nets on the ECO's layers alone. Where violations are
# left, the held signal nets within a margin of them whose wires all lie
# on the lower layers are freed and routed too, at most three times.
lassign [split $eco_route_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_route_layers
lassign [split $eco_free_layers -] - free_top
set eco_layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $free_top] getRoutingLevel]} {
        lappend eco_layer_names [$layer getName]
    }
}
for {set round 1} {$round <= 4} {incr round} {
    global_route -congestion_report_file $build/eco_congestion.rpt -guide_file $build/eco_route.guide
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/eco_route_drc.rpt -verbose 1
    set freed [held_nets_in [reported_boxes $build/eco_route_drc.rpt $eco_free_margin]]
    if {[llength [reported_nets $build/eco_route_drc.rpt]] == 0 || $round == 4} {
        break
    }
    foreach name $freed {
        set net [dict get $held_nets $name]
        $net destroySWires
        $net clearSpecial
        dict unset held_nets $name
        dict set touched $name 1
    }
    puts "Round $round leaves violations; held nets freed beside them: [join $freed { }]"
}

# Name the spares whose pins lie at the violations that are left, so that
# the change can be mapped again without them
set blocked {}
set boxes [reported_boxes $build/eco_route_drc.rpt $eco_free_margin]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_[0-9]+$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$pin xMin] < $x2 && $x1 < [$pin xMax] && [$pin yMin] < $y2 && $y1 < [$pin yMax]} {
                dict set blocked [$inst getName] 1
            }
        }
    }
}
set listing [open $build/eco_blocked_spares.txt w]
foreach name [dict keys $blocked] {
    puts $listing $name
}
close $listing
if {[llength $boxes]} {
    puts "[llength $boxes] violations are left, at the pins of [dict size $blocked] spares: [dict keys $blocked]"
}

set listing [open $build/eco_routed_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
write_def $build/eco_routed_nets.def
