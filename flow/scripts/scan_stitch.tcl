# Scan stitching by location

source flow/scripts/setup.tcl
read_db $build/5_place.odb

# Group the scan flops by the clock port that reaches them
set block [ord::get_db_block]

# Trace a clock net back through buffers and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [lindex [lmap iterm [$cell getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
        }] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $port $inst
}
dict for {port flops} $domains {
    puts "Clock $port reaches [llength $flops] scan flops."
}

# Find the edge that holds the scan pins, and measure every place by its
# depth from that edge and its position along it.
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
puts "Scan pins lie on the $scan_edge edge."

# Order flops as a serpentine through lines parallel to the scan edge,
# going away from the edge or coming back to it.
set line_width [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
proc serpentine {items outward} {
    global line_width
    set lines {}
    foreach item $items {
        dict lappend lines [expr {[lindex $item 0] / $line_width}] $item
    }
    set ordered {}
    set forward 1
    set keys [lsort -integer [dict keys $lines]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set line [lsort -integer -index 1 [dict get $lines $key]]
        if {!$forward} {
            set line [lreverse $line]
        }
        set forward [expr {!$forward}]
        lappend ordered {*}$line
    }
    return $ordered
}

# Split each domain into stripes of equal flop count across the scan edge.
# Each chain runs out from the edge through one half of its stripe and back
# through the other, so that both of its ends lie near the scan pins.
set chains {}
foreach port [lsort -unique [lmap chain $scan_chains { lindex $chain 0 }]] {
    set indexes [lmap chain $scan_chains { expr {[lindex $chain 0] eq $port ? [lindex $chain 1] : [continue]} }]
    if {![dict exists $domains $port]} {
        error "no scan flop is clocked from $port"
    }
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $port] {
        lassign [$inst getLocation] x y
        list {*}[depth_and_lateral $x $y] $inst
    }]]
    set count [llength $indexes]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set ordered [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] [serpentine [lrange $stripe $half end] 0]]
        lappend chains [lindex $indexes $chain] [lmap item $ordered { lindex $item 2 }]
    }
}

# Stitch each chain from scan_in to scan_out. The scan flop has only an
# inverted output, so every stage inverts, and no chain may end on the
# first stage of a synchronizer.
# Each scan output passes an AND gate with scan_en, so that it is 0 in
# functional mode, as the RTL ties it, and never unknown after reset.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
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

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # Free scan_out from its tie cell and drive it through the gate
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {![llength [lmap pin [$tie getITerms] { expr {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL" ? $pin : [continue]} }]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set last [lindex $flops end]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $scan_out
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    # Move the scan pins along their edge to the ends of the chain
    if {$scan_edge in {top bottom}} {
        set layer [lindex $pin_layers 0]
    } else {
        set layer [lindex $pin_layers 1]
    }
    foreach {port end} [list "scan_in\[$index\]" [lindex $flops 0] "scan_out\[$index\]" $last] {
        lassign [$end getLocation] x y
        switch $scan_edge {
            bottom { set y [$die yMin] }
            top { set y [$die yMax] }
            left { set x [$die xMin] }
            right { set x [$die xMax] }
        }
        set micron [$block getDbUnitsPerMicron]
        place_pin -pin_name $port -layer $layer -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -force_to_die_boundary
    }
    puts "Chain $index: [llength $flops] flops, from [[lindex $flops 0] getName] to [$last getName]."
}
global_connect

read_constraints $constraints
source $platform/setRC.tcl
check_endpoints

write_db $build/6_stitch.odb
write_verilog $build/6_stitch.v
