# Netlist change on the routed bank's spare cells

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $::env(ECO_BASE)/10_final.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
source eco/eco_settings.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Record every net's pins and every cell's place and master
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "[dict size $start_cells] cells and [dict size $start_pins] nets in the routed database."

# Name a cell's function: its master without drive strength and flavour
proc cell_function {master} {
    regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}
proc cell_drive {master} {
    regexp {x([0-9]*)(p([0-9]+))?f?_ASAP7_75t_} $master -> whole - fraction
    if {$whole eq ""} {
        set whole 0
    }
    expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}
}

# Collect the free spares of each function, with the tie net of each cluster
set free {}
set cluster_tie {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_c[0-9]+)_(tie)?[0-9]+$} $name -> cluster tie]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$tie ne ""} {
        dict lappend cluster_tie $cluster [[$inst findITerm L] getNet]
        continue
    }
    dict lappend free [cell_function $master] $inst
}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Leave out the spares whose pins an earlier route of this change could
# not reach
set avoided {}
if {[file exists $build/eco_avoid.txt]} {
    set listing [open $build/eco_avoid.txt]
    foreach name [split [string trim [read $listing]] \n] {
        if {$name ne ""} {
            dict set avoided $name 1
        }
    }
    close $listing
}
dict for {function insts} $free {
    dict set free $function [lmap inst $insts { expr {[dict exists $avoided [$inst getName]] ? [continue] : $inst} }]
}
if {[dict size $avoided]} {
    puts "Spares left out, whose pins a route could not reach: [dict keys $avoided]"
}
foreach net [$block getNets] {
    if {[string match spare_c* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
dict for {function insts} $free {
    puts [format "Free spares: %-6s %d" $function [llength $insts]]
}

# Read the change list
set cells {}
set registers {}
set connects {}
set removes {}
set new_nets {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        net { lappend new_nets [lindex $line 1] }
        cell { lappend cells [lrange $line 1 end] }
        register { lappend registers [lrange $line 1 end] }
        connect { lappend connects [lrange $line 1 end] }
        remove { lappend removes [lindex $line 1] }
        default { error "unknown change: $line" }
    }
}
close $change
puts "The change list has [llength $cells] gates, [llength $registers] registers, [llength $connects] reconnected pins and [llength $removes] cells left without loads."

# Place of a pin of the routed design
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell's neighbours: routed cells on its nets, and other new cells
set members {}
foreach item [concat $cells $registers] {
    lassign $item name master pins
    foreach {pin net} $pins {
        dict lappend members $net $name
    }
}
foreach item $connects {
    lassign $item inst pin net
    dict lappend members $net $inst
}
proc routed_places {net_name} {
    global block
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    set places {}
    foreach iterm [$net getITerms] {
        lappend places [inst_centre [$iterm getInst]]
    }
    if {[llength $places] > 24} {
        set places [lrange $places 0 23]
    }
    return $places
}

# Find where each new cell wants to sit: at the middle of its neighbours,
# found by a few rounds of averaging, the routed ones held where they are
set ideal {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach item [concat $cells $registers] {
    dict set ideal [lindex $item 0] $middle
}
set assigned {}
proc neighbour_places {name pins} {
    global members ideal assigned block
    set places {}
    foreach {pin net} $pins {
        lappend places {*}[routed_places $net]
        foreach other [dict get $members $net] {
            if {$other eq $name} {
                continue
            }
            if {[dict exists $assigned $other]} {
                lappend places [inst_centre [dict get $assigned $other]]
            } elseif {[dict exists $ideal $other]} {
                lappend places [dict get $ideal $other]
            } else {
                set inst [$block findInst $other]
                if {$inst ne "NULL"} {
                    lappend places [inst_centre $inst]
                }
            }
        }
    }
    return $places
}
proc settle_ideal {rounds} {
    global cells registers ideal assigned
    for {set round 0} {$round < $rounds} {incr round} {
        foreach item [concat $cells $registers] {
            lassign $item name master pins
            if {[dict exists $assigned $name]} {
                continue
            }
            set places [neighbour_places $name $pins]
            if {[llength $places]} {
                set xs [lmap place $places { lindex $place 0 }]
                set ys [lmap place $places { lindex $place 1 }]
                dict set ideal $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}
settle_ideal 12

# Take the nearest free spare of a function, LVT before SLVT unless asked
proc take_spare {function place {flavour_first L}} {
    global free
    if {![dict exists $free $function] || ![llength [dict get $free $function]]} {
        error "no free spare $function is left"
    }
    lassign $place x y
    set best ""
    set best_cost ""
    foreach inst [dict get $free $function] {
        lassign [inst_centre $inst] sx sy
        set cost [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![string match *_$flavour_first [[$inst getMaster] getName]]} {
            set cost [expr {$cost + 1e9}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    return $best
}

# Map the gates and registers onto spares, most connected first, each one
# settling its neighbours' places before the next is taken
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}
}}} [concat $cells $registers]]
foreach item $order {
    lassign $item name master pins
    set function [cell_function $master]
    if {$function eq "DFFHQN"} {
        set function SDFH
    }
    dict set assigned $name [take_spare $function [dict get $ideal $name]]
    settle_ideal 2
}

# Wire the spares. A spare flop keeps its clock, scan enable and scan
# input, and its output stays the scan input of the next flop, so the
# register's output net is the flop's own.
set net_of {}
foreach item $registers {
    lassign $item name master pins
    set flop [dict get $assigned $name]
    foreach {pin net} $pins {
        if {$pin eq "QN"} {
            dict set net_of $net [[$flop findITerm QN] getNet]
        }
    }
}
foreach name $new_nets {
    if {![dict exists $net_of $name]} {
        dict set net_of $name [odb::dbNet_create $block $name]
    }
}
proc change_net {name} {
    global block net_of
    if {[dict exists $net_of $name]} {
        return [dict get $net_of $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the change names net $name, which the database lacks"
    }
    return $net
}
set report {}
foreach item [concat $cells $registers] {
    lassign $item name master pins
    set spare [dict get $assigned $name]
    foreach {pin net} $pins {
        if {$pin eq "QN"} {
            continue
        }
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare [$spare getName] of [[$spare getMaster] getName] has no pin $pin for $name"
        }
        $iterm disconnect
        $iterm connect [change_net $net]
    }
    lassign [dict get $ideal $name] x y
    lassign [inst_centre $spare] sx sy
    lappend report [format "%s %s on %s %s, %.1f um from its place" $name $master [$spare getName] \
        [[$spare getMaster] getName] [expr {double(abs($sx - $x) + abs($sy - $y)) / $micron}]]
}
foreach item $connects {
    lassign $item inst_name pin net
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [change_net $net]
}
puts [join $report \n]

foreach name $removes {
    puts "$name stays in place without loads."
}

# Return a spare to its cluster: inputs back on a tie net, output free
proc release_spare {spare} {
    global cluster_tie free
    regexp {^(spare_c[0-9]+)_} [$spare getName] -> cluster
    set tie [lindex [dict get $cluster_tie $cluster] 0]
    foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $tie
        } else {
            $iterm disconnect
        }
    }
    dict lappend free [cell_function [[$spare getMaster] getName]] $spare
}

# Move a used spare's connections onto another spare of its function
proc move_to_spare {old new} {
    set nets {}
    foreach iterm [$old getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    release_spare $old
    dict for {pin net} $nets {
        set iterm [$new findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

# Drive the new loads of a routed net through spare buffers once there are
# more of them than a buffer should carry, in groups by place
set buffered 0
set used_buffers {}
set load_pins {}
foreach item $cells {
    lassign $item name master pins
    foreach {pin net} $pins {
        if {$pin ne "Y" && ![dict exists $net_of $net]} {
            dict lappend load_pins $net [[dict get $assigned $name] findITerm $pin]
        }
    }
}
dict for {net_name iterms} $load_pins {
    if {[llength $iterms] <= $eco_buffer_loads} {
        continue
    }
    set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm {*}[inst_centre [$iterm getInst]] }]]
    set groups [expr {int(ceil([llength $sorted] / double($eco_buffer_loads)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set buffer [take_spare BUF $place]
        set buffer_net [odb::dbNet_create $block "eco_buffer_net_$buffered"]
        incr buffered
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [change_net $net_name]
        [$buffer findITerm Y] connect $buffer_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $buffer_net
        }
        lappend used_buffers $buffer
    }
    puts "$net_name drives its [llength $iterms] new loads through $groups spare buffers."
}
puts "Spare buffers taken for new loads: $buffered"

# Time the change on placement estimates
set used {}
dict for {name spare} $assigned {
    lappend used $spare
}
proc used_outputs {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match spare_c* [$inst getName]] || [string match *_tie* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1
                    && ![string match SDFH* [[$inst getMaster] getName]]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
lassign [split $eco_route_layers -] bottom_layer top_layer
set route_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]
            && $level > 0 && $level <= [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend route_layers [$layer getName]
    }
}
set_wire_rc -signal -layers $route_layers
set_wire_rc -signal -resistance [expr {[rsz::wire_signal_resistance [sta::cmd_scene]] * $eco_wire_factor * 1e-9}] \
    -capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * $eco_wire_factor * 1e9}]

# Time every net that the change leaves as it is on the routed base's own
# extraction, and estimate only the rewired nets. A net is held if its pins
# are those of the base and it reaches no spare cell; the repairs below
# rewire only nets on spare cells, and a hold cell's net list is made anew.
proc write_held_spef {} {
    global block start_pins build
    set held {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
            continue
        }
        set on_spare 0
        foreach iterm [$net getITerms] {
            if {[string match spare_c* [[$iterm getInst] getName]]} {
                set on_spare 1
                break
            }
        }
        if {!$on_spare && ([llength [$net getITerms]] + [llength [$net getBTerms]]) > 1} {
            lappend held $name
        }
    }
    set listing [open $build/eco_held_nets.txt w]
    puts $listing [join $held \n]
    close $listing
    exec python3 eco/held_spef.py $::env(ECO_BASE)/final.spef $build/eco_held_nets.txt $build/eco_held.spef
    puts "[llength $held] nets are timed on the base's extraction."
}
proc estimate_change {} {
    global build
    estimate_parasitics -placement
    read_spef $build/eco_held.spef
}
write_held_spef
estimate_change
report_corners eco_mapped

# Gather the worst path's spares into one cluster: every spare of the path
# moves to a free spare of its function in the cluster nearest to where the
# path enters and leaves them, SLVT first, and the move stays only if the
# path's end gains and no other path through the spares loses
proc path_spares {end} {
    set spares {}
    set entry ""
    set exit ""
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name
        if {[string match spare_c* $inst_name]} {
            if {![llength $spares] && $previous ne ""} {
                set entry $previous
            }
            if {[lsearch -exact $spares $inst_name] < 0} {
                lappend spares $inst_name
            }
        } elseif {[llength $spares] && $exit eq ""} {
            set exit $inst_name
        }
        set previous $inst_name
    }
    list $spares $entry $exit
}
proc cluster_centres {} {
    global block
    set sums {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_c[0-9]+)_[0-9]+$} [$inst getName] -> cluster]} {
            lassign [inst_centre $inst] x y
            if {[dict exists $sums $cluster]} {
                lassign [dict get $sums $cluster] sx sy n
            } else {
                lassign {0 0 0} sx sy n
            }
            dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
    }
    dict map {cluster sum} $sums {
        lassign $sum sx sy n
        list [expr {$sx / $n}] [expr {$sy / $n}]
    }
}
set centres [cluster_centres]
proc pack_path {end} {
    global block free centres
    lassign [path_spares $end] names entry exit
    if {[llength $names] < 2 || ![llength $entry] || $exit eq ""} {
        return {}
    }
    set ends {}
    foreach name [list $entry $exit] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend ends [inst_centre $inst]
        }
    }
    if {[llength $ends] != 2} {
        return {}
    }
    lassign $ends first last
    set mx [expr {([lindex $first 0] + [lindex $last 0]) / 2}]
    set my [expr {([lindex $first 1] + [lindex $last 1]) / 2}]
    set best ""
    set best_cost ""
    dict for {cluster centre} $centres {
        set needed {}
        foreach name $names {
            dict incr needed [cell_function [[[$block findInst $name] getMaster] getName]]
        }
        set fits 1
        dict for {function count} $needed {
            set here [llength [lsearch -all -glob [lmap inst [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] { $inst getName }] ${cluster}_*]]
            set own [llength [lsearch -all -glob $names ${cluster}_*]]
            if {$here + $own < $count} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }
        lassign $centre cx cy
        set cost [expr {abs($cx - $mx) + abs($cy - $my)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $cluster
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        return {}
    }
    set moves {}
    foreach name $names {
        set spare [$block findInst $name]
        if {[string match ${best}_* $name]} {
            continue
        }
        set function [cell_function [[$spare getMaster] getName]]
        set choices [lmap inst [dict get $free $function] { expr {[string match ${best}_* [$inst getName]] ? $inst : [continue]} }]
        set choices [lsort -command {apply {{a b} {
            expr {[string match *_SL [[$b getMaster] getName]] - [string match *_SL [[$a getMaster] getName]]}
        }}} $choices]
        if {![llength $choices]} {
            continue
        }
        set target [lindex $choices 0]
        take_from_free $target
        move_to_spare $spare $target
        lappend moves [list $spare $target]
    }
    return $moves
}

# Repair setup on the paths through the spares: the used spare with the
# most delay on the worst path moves to a faster free spare of its
# function, of a higher drive or SLVT, nearest first
proc faster_spare {spare} {
    global free
    set master [[$spare getMaster] getName]
    set function [cell_function $master]
    if {![dict exists $free $function]} {
        return ""
    }
    lassign [inst_centre $spare] x y
    set drive [cell_drive $master]
    set slvt [string match *_SL $master]
    set best ""
    set best_cost ""
    foreach other [dict get $free $function] {
        set other_master [[$other getMaster] getName]
        set faster [expr {[cell_drive $other_master] > $drive || ([string match *_SL $other_master] && !$slvt)}]
        if {!$faster} {
            continue
        }
        lassign [inst_centre $other] ox oy
        set cost [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $other
            set best_cost $cost
        }
    }
    return $best
}
proc worst_through_spares {} {
    set ends [find_timing_paths -path_delay max -through [used_outputs] -group_path_count 1 -scenes slow]
    if {![llength $ends]} {
        return {}
    }
    return [lindex $ends 0]
}
proc take_from_free {spare} {
    global free
    set function [cell_function [[$spare getMaster] getName]]
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $spare]
}
proc follow_move {old new} {
    global assigned used_buffers
    dict for {name taken} $assigned {
        if {$taken eq $old} {
            dict set assigned $name $new
        }
    }
    set used_buffers [lmap buffer $used_buffers { expr {$buffer eq $old ? $new : $buffer} }]
}

# Alternate the two repairs, since a faster spare can leave a path that
# gathering mends, and the other way round
for {set pass 0} {$pass < 3} {incr pass} {
    set start_slack [expr {[worst_through_spares] eq "" ? 0 : [get_property [worst_through_spares] slack]}]
    set packed {}
    for {set round 0} {$round < $eco_pack_rounds} {incr round} {
        set end [worst_through_spares]
        if {$end eq "" || [get_property $end slack] >= $eco_setup_target} {
            break
        }
        set slack [get_property $end slack]
        set endpoint [get_property $end endpoint]
        set key [get_full_name $endpoint]
        if {[dict exists $packed $key]} {
            break
        }
        dict set packed $key 1
        set moves [pack_path $end]
        if {![llength $moves]} {
            continue
        }
        estimate_change
        set trial [worst_through_spares]
        set new_slack [expr {$trial eq "" ? $eco_setup_target : [get_property $trial slack]}]
        set end_slack [get_property $endpoint slack_max]
        if {$end_slack > $slack + 0.5 && $new_slack >= $slack - 0.1} {
            foreach move $moves {
                follow_move {*}$move
            }
            puts [format "%.1f ps: the path to %s gathers %d spares into one cluster, %.1f ps after" $slack $key [llength $moves] $new_slack]
        } else {
            foreach move [lreverse $moves] {
                lassign $move old new
                take_from_free $old
                move_to_spare $new $old
            }
            estimate_change
            puts [format "%.1f ps: gathering the path to %s gains nothing, and is undone" $slack $key]
        }
    }

    # Each round tries the spares of the worst path, the slowest stage first,
    # on a faster free spare, and keeps a move only if that path's end gains
    # and no other path through the spares becomes worse than it was
    set tried {}
    for {set round 0} {$round < $eco_setup_rounds} {incr round} {
        set end [worst_through_spares]
        if {$end eq ""} {
            break
        }
        set slack [get_property $end slack]
        set endpoint [get_property $end endpoint]
        if {$slack >= $eco_setup_target} {
            break
        }
        set stages {}
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name
            if {$previous ne "" && [string match spare_c* $inst_name] && [get_property $pin direction] eq "output"
                    && ![dict exists $tried $inst_name]} {
                lappend stages [list [expr {$arrival - $previous}] $inst_name]
            }
            set previous $arrival
        }
        set gained 0
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set name [lindex $stage 1]
            set spare [$block findInst $name]
            set faster [faster_spare $spare]
            if {$faster eq ""} {
                dict set tried $name 1
                continue
            }
            take_from_free $faster
            move_to_spare $spare $faster
            estimate_change
            set trial [worst_through_spares]
            set new_slack [expr {$trial eq "" ? $eco_setup_target : [get_property $trial slack]}]
            set end_slack [get_property $endpoint slack_max]
            if {$end_slack > $slack + 0.5 && $new_slack >= $slack - 0.1} {
                follow_move $spare $faster
                puts [format "%.1f ps: %s moves to the faster %s (%s), %.1f ps after" $slack $name [$faster getName] \
                    [[$faster getMaster] getName] $new_slack]
                set gained 1
                break
            }
            take_from_free $spare
            move_to_spare $faster $spare
            estimate_change
            dict set tried $name 1
        }
        if {!$gained} {
            puts [format "Setup through the spares: %.1f ps at %s, and no faster spare on its path gains" \
                $slack [get_full_name [get_property $end endpoint]]]
            break
        }
    }
    set end [worst_through_spares]
    if {$end eq "" || [get_property $end slack] >= $eco_setup_target || [get_property $end slack] <= $start_slack + 0.5} {
        break
    }
}
set end [worst_through_spares]
if {$end ne ""} {
    puts [format "Setup through the spares: %.1f ps at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# Repair hold at the ends that the change reaches with spare delay cells
# and buffers ahead of each end that misses, one at a time
set hold_added 0
set hold_cells_taken {}
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -through [used_outputs] -group_path_count 1 -scenes fast]
    if {![llength $ends]} {
        break
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$slack >= $hold_margin} {
        puts [format "Hold through the spares: %.1f ps at %s" $slack [get_full_name [get_property $end endpoint]]]
        break
    }
    set endpoint [get_property $end endpoint]
    if {![regexp {^(.*)/([^/]+)$} [get_full_name $endpoint] -> inst_name pin_name]} {
        error "hold misses at port [get_full_name $endpoint], which no spare can mend"
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set delay_cell ""
    foreach function {HB1 BUF} {
        if {[dict exists $free $function] && [llength [dict get $free $function]]} {
            set delay_cell [take_spare $function [inst_centre $inst]]
            break
        }
    }
    if {$delay_cell eq ""} {
        error "no spare delay cell or buffer is left for hold at [get_full_name $endpoint]"
    }
    set hold_net [odb::dbNet_create $block "eco_hold_net_$hold_added"]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $hold_net
    [$delay_cell findITerm A] disconnect
    [$delay_cell findITerm A] connect $net
    [$delay_cell findITerm Y] connect $hold_net
    incr hold_added
    lappend hold_cells_taken [list $delay_cell [get_full_name $endpoint]]
    puts [format "%.1f ps of hold at %s: %s (%s) ahead of it" $slack [get_full_name $endpoint] \
        [$delay_cell getName] [[$delay_cell getMaster] getName]]
    write_held_spef
    estimate_change
}
puts "Spare delay cells and buffers taken for hold: $hold_added"
report_corners eco_repair

# Check that no cell was added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "added $name"
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed "changed $name"
    }
}
if {[dict size $start_cells] != [llength [$block getInsts]] || [llength $changed]} {
    error "the change is not in metal alone: [lrange $changed 0 9]"
}

# List every net whose pins changed. A net that lost a pin loses its wires,
# which would else still reach that pin, and a net that only gained pins
# keeps them, so that the router adds a branch to the new pins alone.
set touched {}
set extended 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        continue
    }
    lappend touched $name
    set lost 1
    if {[dict exists $start_pins $name]} {
        set pins [net_pins $net]
        set lost 0
        foreach pin [dict get $start_pins $name] {
            if {[lsearch -exact $pins $pin] < 0} {
                set lost 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $lost} {
        odb::dbWire_destroy $wire
    } elseif {$wire ne "NULL"} {
        incr extended
    }
}
puts "[llength $touched] nets are rewired; $extended of them keep their wires and gain a branch."

set listing [open $build/eco_nets.txt w]
puts $listing [join [lsort $touched] \n]
close $listing

# Count the spares used, by function
set used_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c[0-9]+_[0-9]+$} $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI} && [$iterm getNet] ne "NULL"
                && ![string match spare_c*_tie* [[$iterm getNet] getName]]} {
            dict incr used_count [cell_function [[$inst getMaster] getName]]
            break
        }
    }
}
set summary [open $build/eco_summary.txt w]
puts $summary "cells added: 0"
puts $summary "cells removed: 0"
puts $summary "cells resized: 0"
puts $summary "cells moved: 0"
puts $summary "nets rewired: [llength $touched]"
puts $summary "spare buffers for new loads: $buffered"
puts $summary "spare cells for hold: $hold_added"
dict for {function count} $used_count {
    puts $summary "spares used: $function $count"
}
close $summary

# List the spare that each part of the change took
set listing [open $build/eco_spares.txt w]
foreach item $cells {
    lassign $item name master
    set spare [dict get $assigned $name]
    puts $listing [list gate $name $master [$spare getName] [[$spare getMaster] getName]]
}
foreach item $registers {
    lassign $item name master
    set spare [dict get $assigned $name]
    puts $listing [list register $name $master [$spare getName] [[$spare getMaster] getName]]
}
foreach buffer $used_buffers {
    puts $listing [list buffer - - [$buffer getName] [[$buffer getMaster] getName]]
}
foreach item $hold_cells_taken {
    lassign $item cell endpoint
    puts $listing [list hold $endpoint - [$cell getName] [[$cell getMaster] getName]]
}
close $listing

write_db $build/eco_mapped.odb
write_def $build/eco_mapped.def
