# Scan chains by clock leaf

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the scan loads of a net, past buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master])
                || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
            lappend loads $iterm
        } elseif {$pin eq "A" && [string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

# Trace a chain from scan_in to its output gate
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head ""
    set flops {}
    set limit [llength [$block getInsts]]
    while {[llength $flops] <= $limit} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $index has [llength $loads] scan loads on [$net getName]"
        }
        set load [lindex $loads 0]
        if {$head eq ""} {
            set head [$load getNet]
        }
        if {[[$load getMTerm] getName] eq "A"} {
            return [list $head $flops [$load getInst]]
        }
        lappend flops [$load getInst]
        set net [[[$load getInst] findITerm QN] getNet]
    }
    error "chain $index does not end"
}

# Count leaf changes and scan wire
proc chain_figures {flops} {
    global leaf_arrival micron
    set changes 0
    set later 0
    set wire 0
    set previous ""
    foreach flop $flops {
        if {$previous ne ""} {
            set from [[$previous findITerm CLK] getNet]
            set to [[$flop findITerm CLK] getNet]
            if {$from ne $to} {
                incr changes
                if {[dict get $leaf_arrival $to] > [dict get $leaf_arrival $from]} {
                    incr later
                }
            }
            lassign [[$previous findITerm QN] getAvgXY] found x1 y1
            lassign [[$flop findITerm SI] getAvgXY] found x2 y2
            incr wire [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        }
        set previous $flop
    }
    list $changes $later [expr {double($wire) / $micron}]
}

# Read the chains as they are
set old_chains {}
set pools {}
set heads {}
set gates {}
foreach chain $scan_chains {
    lassign $chain port index
    lassign [trace_chain $index] head flops gate
    dict set old_chains $index $flops
    dict set heads $index $head
    dict set gates $index $gate
    dict lappend pools $port {*}$flops
}

# Average each leaf's arrival at the fast corner
set arrivals {}
dict for {port flops} $pools {
    foreach flop $flops {
        dict lappend arrivals [[$flop findITerm CLK] getNet] [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    }
}
set leaf_arrival [dict map {leaf times} $arrivals { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
puts "[dict size $leaf_arrival] clock leaves reach the scan flops."

set changes_before 0
set wire_before 0.0
dict for {index flops} $old_chains {
    lassign [chain_figures $flops] changes later wire
    incr changes_before $changes
    set wire_before [expr {$wire_before + $wire}]
}

# Measure from the scan edge
set die [$block getDieArea]
set first_pin [[[$block findBTerm "scan_in\[[lindex $scan_chains 0 1]\]"] getBPins] getBBox]
set pin_x [expr {([$first_pin xMin] + [$first_pin xMax]) / 2}]
set pin_y [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]
set gaps [list bottom [expr {$pin_y - [$die yMin]}] top [expr {[$die yMax] - $pin_y}] \
    left [expr {$pin_x - [$die xMin]}] right [expr {[$die xMax] - $pin_x}]]
set scan_edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
proc depth_and_lateral {x y} {
    global scan_edge die
    switch $scan_edge {
        bottom { list [expr {$y - [$die yMin]}] $x }
        top { list [expr {[$die yMax] - $y}] $x }
        left { list [expr {$x - [$die xMin]}] $y }
        right { list [expr {[$die xMax] - $x}] $y }
    }
}
proc edge_point {depth lateral} {
    global scan_edge die
    switch $scan_edge {
        bottom { list $lateral [expr {[$die yMin] + $depth}] }
        top { list $lateral [expr {[$die yMax] - $depth}] }
        left { list [expr {[$die xMin] + $depth}] $lateral }
        right { list [expr {[$die xMax] - $depth}] $lateral }
    }
}
proc pin_lateral {name} {
    global block
    set box [[[$block findBTerm $name] getBPins] getBBox]
    lindex [depth_and_lateral [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
}
puts "Scan pins lie on the $scan_edge edge."

# Order leaves in a serpentine through bands along the scan edge. Each
# band is about as deep as the spacing of the leaves times the square
# root of 3, which keeps the steps short.
proc serpentine {groups outward} {
    if {[llength $groups] < 2} {
        return $groups
    }
    set depths [lsort -integer [lmap group $groups { lindex $group 1 }]]
    set laterals [lsort -integer [lmap group $groups { lindex $group 0 }]]
    set area [expr {max(1.0, [lindex $depths end] - [lindex $depths 0]) * max(1.0, [lindex $laterals end] - [lindex $laterals 0])}]
    set band [expr {max(1, round(sqrt(3.0 * $area / [llength $groups])))}]
    set bands {}
    foreach group $groups {
        dict lappend bands [expr {[lindex $group 1] / $band}] $group
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set forward 1
    foreach key $keys {
        set line [lsort -integer -index 0 [dict get $bands $key]]
        if {!$forward} {
            set line [lreverse $line]
        }
        set forward [expr {!$forward}]
        lappend ordered {*}$line
    }
    return $ordered
}

# Weigh a step by its length. A step to a later leaf costs hold cells in
# shift mode, so each picosecond of it counts as half a micron.
set skew_weight [expr {0.5 * $micron}]
proc step_cost {from to} {
    global skew_weight
    lassign $from lateral1 depth1 arrival1
    lassign $to lateral2 depth2 arrival2
    expr {abs($lateral1 - $lateral2) + abs($depth1 - $depth2) + $skew_weight * max(0.0, $arrival2 - $arrival1)}
}

# Swap neighbouring leaves that cost less
proc settle {groups} {
    set count [llength $groups]
    for {set pass 0} {$pass < 8} {incr pass} {
        set swapped 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set b [lindex $groups $i]
            set c [lindex $groups [expr {$i + 1}]]
            set old [step_cost $b $c]
            set new [step_cost $c $b]
            if {$i > 0} {
                set a [lindex $groups [expr {$i - 1}]]
                set old [expr {$old + [step_cost $a $b]}]
                set new [expr {$new + [step_cost $a $c]}]
            }
            if {$i < $count - 2} {
                set d [lindex $groups [expr {$i + 2}]]
                set old [expr {$old + [step_cost $c $d]}]
                set new [expr {$new + [step_cost $b $d]}]
            }
            if {$new < $old} {
                lset groups $i $c
                lset groups [expr {$i + 1}] $b
                set swapped 1
            }
        }
        if {!$swapped} {
            break
        }
    }
    return $groups
}

# Order a leaf's flops from the entry point
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc order_flops {flops entry} {
    set points [lmap flop $flops { list {*}[$flop getLocation] $flop }]
    set path [list $entry]
    while {[llength $points]} {
        set distances [lmap point $points { manhattan $point [lindex $path end] }]
        set best [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        lappend path [lindex $points $best]
        set points [lreplace $points $best $best]
    }
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set before [lindex $path [expr {$i - 1}]]
                set delta [expr {[manhattan $before [lindex $path $j]] - [manhattan $before [lindex $path $i]]}]
                if {$j < $count - 1} {
                    set after [lindex $path [expr {$j + 1}]]
                    set delta [expr {$delta + [manhattan [lindex $path $i] $after] - [manhattan [lindex $path $j] $after]}]
                }
                if {$delta < 0} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    lmap point [lrange $path 1 end] { lindex $point 2 }
}

# Keep the top's scan pins where its floorplan put them. Each of its
# chains then runs out on the side of its scan input.
set pins_move [expr {![info exists partitions]}]

# Group each domain by leaf, split the leaves into one stripe a chain,
# run out through one half of each stripe and back through the other,
# and cut the order into chains of equal length
set chains {}
dict for {port flops} $pools {
    set members {}
    foreach flop $flops {
        dict lappend members [[$flop findITerm CLK] getNet] $flop
    }
    set groups {}
    dict for {leaf leaf_flops} $members {
        set depth 0
        set lateral 0
        foreach flop $leaf_flops {
            lassign [depth_and_lateral {*}[$flop getLocation]] flop_depth flop_lateral
            incr depth $flop_depth
            incr lateral $flop_lateral
        }
        set size [llength $leaf_flops]
        lappend groups [list [expr {$lateral / $size}] [expr {$depth / $size}] [dict get $leaf_arrival $leaf] $leaf $size]
    }
    set indexes [lmap chain $scan_chains { expr {[lindex $chain 0] eq $port ? [lindex $chain 1] : [continue]} }]
    set count [llength $indexes]
    set total [llength $flops]

    set stripes {}
    set before 0
    foreach group [lsort -integer -index 0 $groups] {
        set size [lindex $group 4]
        dict lappend stripes [expr {min($count - 1, int(($before + $size / 2.0) * $count / $total))}] $group
        incr before $size
    }
    set sequence {}
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        if {![dict exists $stripes $stripe]} {
            continue
        }
        set stripe_groups [dict get $stripes $stripe]
        set stripe_size [tcl::mathop::+ {*}[lmap group $stripe_groups { lindex $group 4 }]]
        set halves {0 {} 1 {}}
        set before 0
        foreach group $stripe_groups {
            set size [lindex $group 4]
            dict lappend halves [expr {$before + $size / 2.0 >= $stripe_size / 2.0}] $group
            incr before $size
        }
        set index [lindex $indexes $stripe]
        set out 0
        if {!$pins_move && [pin_lateral "scan_in\[$index\]"] > [pin_lateral "scan_out\[$index\]"]} {
            set out 1
        }
        set stripe_order [concat [serpentine [dict get $halves $out] 1] [serpentine [dict get $halves [expr {!$out}]] 0]]
        lappend sequence {*}[settle $stripe_order]
    }

    set order {}
    set entry [edge_point 0 [lindex $sequence 0 0]]
    foreach group $sequence {
        set leaf_order [order_flops [dict get $members [lindex $group 3]] $entry]
        lappend order {*}$leaf_order
        set entry [[lindex $leaf_order end] getLocation]
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lindex $indexes $chain] [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    }
}

# Stitch the chains again. No chain may end on the first stage of a
# synchronizer.
set touched {}
foreach {index flops} $chains {
    for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
        set excluded 0
        foreach pattern $scan_no_tail {
            if {[string match $pattern [[lindex $flops $last] getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            break
        }
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    dict set chains $index $flops

    set previous [dict get $heads $index]
    foreach flop $flops {
        set input [$flop findITerm SI]
        if {[$input getNet] ne $previous} {
            lappend touched [[$input getNet] getName]
            $input disconnect
            $input connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set gate [dict get $gates $index]
    set input [$gate findITerm A]
    if {[$input getNet] ne $previous} {
        lappend touched [[$input getNet] getName]
        $input disconnect
        $input connect $previous
    }
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
}

# Remove unused scan nets and buffers
set removed_nets 0
set removed_buffers 0
set names [lsort -unique $touched]
while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]
            || [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set driver [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    incr removed_nets
    if {$driver ne ""} {
        lappend names [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        incr removed_buffers
    }
}
puts "Removed $removed_nets scan nets and $removed_buffers buffers that lost their loads."

# Move the scan pins to the chain ends. Each keeps a track clear of the
# other pins, which the router needs, and takes its port buffer along.
proc pin_boxes {layer skipped} {
    global block
    set boxes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $skipped} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}
proc pin_is_free {box others gap} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other u1 v1 u2 v2
        if {$x1 < $u2 + $gap && $u1 < $x2 + $gap && $y1 < $v2 + $gap && $v1 < $y2 + $gap} {
            return 0
        }
    }
    return 1
}
proc move_scan_pin {name lateral} {
    global block micron
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set pitch [[$box getTechLayer] getPitch]
    set half_x [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_y [expr {([$box yMax] - [$box yMin]) / 2}]
    set others [pin_boxes $layer $name]
    for {set step 0} {$step < 400} {incr step} {
        set shift [expr {($step + 1) / 2 * $pitch * ($step % 2 ? 1 : -1)}]
        lassign [edge_point 0 [expr {$lateral + $shift}]] x y
        if {![pin_is_free [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]] $others $pitch]} {
            continue
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -force_to_die_boundary
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[pin_is_free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $others $pitch]} {
            return
        }
    }
    error "no free place for $name along the scan edge"
}
proc move_beside_pin {inst name} {
    global block
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return
    }
    set lateral [pin_lateral $name]
    set depth [lindex [depth_and_lateral {*}[$inst getLocation]] 0]
    $inst setLocation {*}[edge_point $depth $lateral]
    $inst setPlacementStatus PLACED
}
if {$pins_move} {
    foreach {index flops} $chains {
        foreach {name flop} [list "scan_in\[$index\]" [lindex $flops 0] "scan_out\[$index\]" [lindex $flops end]] {
            move_scan_pin $name [lindex [depth_and_lateral {*}[$flop getLocation]] 1]
            foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                move_beside_pin [$iterm getInst] $name
            }
        }
    }
}

# Place the moved cells
detailed_placement
check_placement

# Report the chains
set changes_after 0
set wire_after 0.0
foreach chain $scan_chains {
    lassign $chain port index
    set flops [lindex [trace_chain $index] 1]
    if {$flops ne [dict get $chains $index]} {
        error "chain $index does not run in its new order"
    }
    lassign [chain_figures $flops] changes later wire
    incr changes_after $changes
    set wire_after [expr {$wire_after + $wire}]
    puts [format "Chain %d on %s: %d flops, %d leaf changes, %d of them to a later leaf, %.0f um of scan wire." \
        $index $port [llength $flops] $changes $later $wire]
}
puts [format "Leaf changes along the chains: %d before, %d after. Scan wire: %.0f um before, %.0f um after." \
    $changes_before $changes_after $wire_before $wire_after]
