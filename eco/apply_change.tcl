# Netlist change on the routed bank

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $::env(ECO_BASE)/10_final.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Record every cell's place, master and status, and every net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_places {}
set start_masters {}
set start_status {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    set name [$inst getName]
    dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_masters $name $master
    dict set start_status $name [$inst getPlacementStatus]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
puts "[dict size $start_places] cells and [dict size $start_pins] nets in the routed database."

# Take the fill out, so that new cells find free sites
remove_fillers

# Keep V4 and M5 off the macro pin strips while routing, as the base did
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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# Find a net or cell that the change list names
proc change_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the change names net $name, which the database lacks"
    }
    return $net
}
proc change_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the change names cell $name, which the database lacks"
    }
    return $inst
}

# Apply the change list: new nets, cells and registers, reconnected pins
# and cells left without loads. Registers become scan flops of the same
# size and flavour.
set added {}
set registers {}
set emptied {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        cell - register {
            lassign $line kind name master pins
            if {$kind eq "register"} {
                if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
                    error "register $name is a $master, which has no scan twin"
                }
                set master SDFH${size}_ASAP7_75t_$flavour
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "cannot create $name of $master"
            }
            foreach {pin net_name} $pins {
                [$inst findITerm $pin] connect [change_net $net_name]
            }
            lappend added $inst
            if {$kind eq "register"} {
                lappend registers $inst
            }
        }
        connect {
            lassign $line kind name pin net_name
            set iterm [[change_inst $name] findITerm $pin]
            lappend emptied [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [change_net $net_name]
        }
        remove {
            set inst [change_inst [lindex $line 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                    error "[$inst getName] still drives [$net getName]"
                }
                lappend emptied [$net getName]
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown change: $line"
        }
    }
}
close $change
puts "The change list adds [llength $added] cells, [llength $registers] of them registers."

# Drop the nets that the change left without pins
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
global_connect

# Place each new cell at the middle of the placed cells it connects to,
# passing over nets of over 24 pins such as the scan enable tree
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set centre [centre_of $inst]
        if {$centre eq {}} {
            lappend later $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells connect to no placed cell"
}

# Legalize new and resized cells with every other cell locked in place
proc legalize_new {} {
    global block start_masters start_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    check_placement
}
legalize_new

# Find the root of a clock net: a port, or the clock gate that drives it
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find the scan input that a flop feeds, past the buffers of the shift path
proc scan_successor {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {([string match BUF* $master] || [string match HB* $master]) && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Find the chain that a flop is on, back through the shift path to its
# scan input
proc scan_input {flop} {
    global block
    set net [[$flop findITerm SI] getNet]
    set limit [llength [$block getInsts]]
    for {set step 0} {$step < $limit && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Put the new registers on the leaf of the nearest flop clocked straight
# from the clock port, and into its scan chain between that flop and the
# next one on the same leaf. Each new register feeds the next.
if {[llength $registers]} {
    set new_names [lmap inst $registers { $inst getName }]
    set xs [lmap inst $registers { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $registers { lindex [$inst getLocation] 1 }]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_names} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set successor [scan_successor $inst]
        if {$successor eq "" || [[[$successor getInst] findITerm CLK] getNet] ne $leaf} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend pairs [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst $successor]
    }
    set chosen ""
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance flop successor
        if {[clock_root [[$flop findITerm CLK] getNet]] eq "clk"} {
            set chosen $pair
            break
        }
    }
    if {$chosen eq ""} {
        error "no pair of scan flops on one leaf of clk"
    }
    lassign $chosen distance flop successor
    set leaf [[$flop findITerm CLK] getNet]
    set scan_enable [[$flop findITerm SE] getNet]
    set scan_net [$successor getNet]
    puts [format "New registers join leaf %s and the chain from %s to %s, %.1f um away." [$leaf getName] \
        [$flop getName] [[$successor getInst] getName] [expr {double($distance) / $micron}]]
    foreach inst $registers {
        [$inst findITerm CLK] connect $leaf
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
    }
    $successor disconnect
    $successor connect $scan_net

    # Report the chain they joined, which the scan check adds to its length
    set chain [scan_input [lindex $registers 0]]
    if {$chain eq ""} {
        error "the new registers reach no scan input"
    }
    puts "Chain $chain gains [llength $registers] scan flops."
}

# Time the change on its global routes
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
estimate_parasitics -global_routing
report_corners eco_placed

# Find the touched paths: what follows from the new cells up to registers
# and macros, and the routed nets that new cells read
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP|FILL)} [$master getName]]}
}
set region_nets {}
set frontier {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend frontier $net
        } else {
            dict set region_nets $net 1
        }
    }
}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $region_nets $net] && [dict get $region_nets $net] == 2} {
        continue
    }
    dict set region_nets $net 2
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_logic $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
}
set region_insts {}
dict for {net flag} $region_nets {
    foreach iterm [$net getITerms] {
        if {[is_logic [$iterm getInst]]} {
            dict set region_insts [$iterm getInst] 1
        }
    }
}
puts "The touched paths hold [dict size $region_nets] nets and [dict size $region_insts] cells."

# Hold every cell and net off the touched paths as it is, and the routed
# cells on them too unless they are freed. What one repair step adds is
# held in the steps after it, which keeps the repair from reworking its
# own buffers.
proc hold_fixed {routed_cells_free} {
    global block region_insts region_nets start_masters
    foreach inst [$block getInsts] {
        set free [dict exists $region_insts $inst]
        if {$free && !$routed_cells_free && [dict exists $start_masters [$inst getName]]} {
            set free 0
        }
        $inst setDoNotTouch [expr {!$free}]
    }
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {![dict exists $region_nets $net]}]
    }
}

# Repair the touched paths in turns: buffers for slew and load, other
# threshold voltages for the cells on them, which keep their size and
# place, then sizes and buffers among the new cells alone, and voltages
# once more. Swapping voltages first leaves far fewer cells to add. Hold
# is repaired only where it is missed.
source tools/eco_hooks.tcl
global_route -start_incremental
hold_fixed 0
repair_design
hold_fixed 1
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp {*}[eco_repair_options setup]
hold_fixed 0
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}[eco_repair_options setup]
hold_fixed 1
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp {*}[eco_repair_options finish]
hold_fixed 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}[eco_repair_options hold]
set_dont_use $hold_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
legalize_new

# Count the cells that were added, removed, resized and moved
set added_names {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start_places $name]} {
        lappend added_names $name
        continue
    }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed_names [lmap name [dict keys $start_places] { expr {[dict exists $present $name] ? [continue] : $name} }]
puts "Cells added [llength $added_names], removed [llength $removed_names], resized [llength $resized], moved [llength $moved]."

# Take the wires off every net whose pins changed or whose cells moved
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched $name
    }
}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
set touched [lsort -unique $touched]
set unwired 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "[llength $touched] nets are touched; $unwired of them lose their wires."
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
estimate_parasitics -global_routing
report_corners eco_repair

# Route the touched nets
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/eco_route_drc.rpt -verbose 1

set removed_strips 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $macro_pin_strip_layers} {
        odb::dbObstruction_destroy $obstruction
        incr removed_strips
    }
}
puts "Removed $removed_strips obstructions of the macro pin strips."

# Write the counts, and the names of the changed cells
set summary [open $build/eco_summary.txt w]
puts $summary "cells added: [llength $added_names]"
puts $summary "cells removed: [llength $removed_names]"
puts $summary "cells resized: [llength $resized]"
puts $summary "cells moved: [llength $moved]"
puts $summary "nets touched: [llength $touched]"
close $summary
set listing [open $build/eco_cells.txt w]
foreach {label names} [list added $added_names removed $removed_names resized $resized moved $moved] {
    foreach name $names {
        puts $listing "$label $name"
    }
}
close $listing

write_db $build/10_route.odb
