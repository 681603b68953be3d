# Top scan stitching by location

source flow/scripts/setup.tcl
read_db $build/5_place.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set source $input
                    }
                }
            }
        }
        if {$source eq ""} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}

# Order each chain out from the west edge along the south half of its flops
# and back along the north half, in columns of 5.4 um, so that both ends
# lie near the scan pins. A synchronizer's first stage never ends a chain:
# such flops go to the front.
proc columns {flops direction} {
    global micron
    set width [expr {round(5.4 * $micron)}]
    set keyed [lmap inst $flops {
        lassign [$inst getLocation] x y
        list [expr {$x / $width}] $y $inst
    }]
    set ordered {}
    set upward 1
    set keys [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {$direction eq "back"} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set column [lsort -integer -index 1 [lmap item $keyed { expr {[lindex $item 0] == $key ? $item : [continue]} }]]
        if {!$upward} {
            set column [lreverse $column]
        }
        set upward [expr {!$upward}]
        lappend ordered {*}[lmap item $column { lindex $item 2 }]
    }
    return $ordered
}
proc first_stage {inst} {
    global scan_no_tail
    foreach pattern $scan_no_tail {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Each scan output passes an AND gate with scan_en, so that it is 0 in
# functional mode, as the RTL ties it, and never unknown after reset.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain $scan_chains {
    lassign $chain port index
    if {![dict exists $domains $port]} {
        error "no scan flop is clocked from $port"
    }
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $domains $port]]
    set half [expr {[llength $flops] / 2}]
    set order [concat [columns [lrange $flops 0 [expr {$half - 1}]] out] [columns [lrange $flops $half end] back]]
    set heads [lmap inst $order { expr {[first_stage $inst] ? $inst : [continue]} }]
    set order [concat $heads [lmap inst $order { expr {[first_stage $inst] ? [continue] : $inst} }]]

    # Join the flops from scan_in to scan_out, every stage inverting
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
    }

    # Move scan_out off its tie net, drop the tie cell if nothing else
    # reads it, and drive scan_out through the gate
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $out_net
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    set last [lindex $order end]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    puts "Chain $index on $port: [llength $order] flops, from [[lindex $order 0] getName] to [$last getName]."
}
global_connect

read_constraints $constraints
source $platform/setRC.tcl
check_endpoints

write_db $build/6_stitch.odb
write_verilog $build/6_stitch.v
